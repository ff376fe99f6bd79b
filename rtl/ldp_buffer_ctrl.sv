// Request registers of the two block buffers.
module ldp_buffer_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_en,
  input  logic             wr_buffer,
  input  logic [9:0]       wr_addr,
  input  logic [1:0]       wr_lane,
  input  logic [11:0]      wr_data,

  input  logic             rd_en,
  input  logic             rd_buffer,
  input  logic [9:0]       rd_addr,

  output logic [1:0]       ram_wen,
  output logic [1:0]       ram_ren,
  output logic [1:0][9:0]  ram_addr,
  output logic [63:0]      ram_din,
  output logic [63:0]      ram_bm,
  output logic             busy
);

  logic [11:0] data_q;
  logic [3:0]  lane_q;

  logic [1:0] write_here;
  logic [1:0] read_here;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_here[b] = wr_en & (wr_buffer == b[0]);
    assign read_here[b] = rd_en & (rd_buffer == b[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wen <= '0;
      ram_ren <= '0;
    end else begin
      ram_wen <= write_here;
      ram_ren <= read_here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_here[b]) begin
          ram_addr[b] <= rd_addr;
        end else if (write_here[b]) begin
          ram_addr[b] <= wr_addr;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The fill never writes the buffer that a pass reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert ((write_here & read_here) == 2'b00)
        else $error("ldp_buffer_ctrl: the fill and a pass meet on one buffer");
    end
  end
`endif

  // WRITE DATA AND LANE MASK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      lane_q <= '0;
    end else if (wr_en) begin
      data_q <= wr_data;
      lane_q <= 4'b0001 << wr_lane;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign ram_din[16 * lane +: 16] = {4'b0000, data_q};
    assign ram_bm[16 * lane +: 16] = {16{lane_q[lane]}};
  end

  assign busy = wr_en | rd_en | (|ram_wen) | (|ram_ren);

endmodule
