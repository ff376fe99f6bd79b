// Sample stream input with line checks and block fill requests.
module ldp_stream_in
  import ldp_pkg::*;
(
  input  logic        clk,
  input  logic        fill_clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  input  logic        accept,          // lines are counted
  output logic        busy,            // fill group needs the next edge

  output logic        wr_en,           // buffer write in the next cycle
  output logic        wr_buffer,
  output logic [9:0]  wr_addr,
  output logic [1:0]  wr_lane,
  output logic [11:0] wr_data,

  output logic        fill_done,       // last write of a block is issued
  output logic        fill_buffer,
  output logic        line_error
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_accept;   // lines were counted when the beat was taken
  logic        in_last;
  logic [11:0] in_data;
  logic [3:0]  unused_tdata;

  assign unused_tdata = s_axis_tdata[15:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_accept <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
      in_accept <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_last <= 1'b0;
      in_data <= '0;
    end else if (s_axis_tvalid) begin
      in_last <= s_axis_tlast;
      in_data <= s_axis_tdata[11:0];
    end
  end

  // LINE STATE
  logic       synced;       // a TLAST was seen since lines were accepted
  logic       discard;      // dropping up to the next TLAST
  logic [8:0] beat;
  logic [2:0] line;
  logic       fill_select;
  logic       take;
  logic       line_end;
  logic       block_end;

  assign take = in_valid & in_accept & synced & ~discard;
  assign line_end = take & (beat == 9'd511);
  assign block_end = line_end & (line == 3'(LINES_PER_BLOCK - 1));

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      discard <= 1'b0;
      beat <= '0;
      line <= '0;
      fill_select <= 1'b0;
    end else if (!in_accept) begin
      synced <= 1'b0;
      discard <= 1'b0;
    end else if (in_valid) begin
      if (!synced) begin
        synced <= in_last;
        beat <= '0;
        line <= '0;
      end else if (discard) begin
        discard <= ~in_last;
      end else if (line_end) begin
        beat <= '0;
        line <= line + 3'd1;
        discard <= ~in_last;
        if (block_end) begin
          fill_select <= ~fill_select;
        end
      end else if (in_last) begin
        beat <= '0;
      end else begin
        beat <= beat + 9'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
      fill_buffer <= 1'b0;
      line_error <= 1'b0;
    end else begin
      fill_done <= block_end;
      line_error <= take & (in_last ^ (beat == 9'd511));
      if (block_end) begin
        fill_buffer <= fill_select;
      end
    end
  end

  // WRITE REQUEST
  assign wr_en = take;
  assign wr_buffer = fill_select;
  assign wr_addr = {beat, line[2]};
  assign wr_lane = line[1:0];
  assign wr_data = in_data;

  assign busy = in_valid | fill_done | line_error | (~in_accept & (synced | discard));

endmodule
