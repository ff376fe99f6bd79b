// Pass start, slot grid, history requests, frame count and clear sweep.
module ldp_scheduler
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_enable,
  input  logic                  clear_req,
  input  logic [15:0]           cfg_frame_blocks,

  input  logic                  fill_done,
  input  logic                  fill_buffer,

  output logic                  accept,
  output logic                  clear_busy,

  // buffer read, registered by the buffer control
  output logic                  rd_en,
  output logic                  rd_buffer,
  output logic [9:0]            rd_addr,

  // pixel timing
  output logic [OFS_LAST:0]     at,              // at[k]: some pixel is at offset k
  output logic                  pass_buffer,
  output logic                  link_frame,      // frame flag of the pixel at the link

  // history requests
  output logic [2:0]            hist_wen,
  output logic [2:0]            hist_ren,
  output logic [2:0][9:0]       hist_addr,

  // clear sweep
  output logic                  sweep_run,       // sweep write loaded this cycle
  output logic [SRAM_AW-1:0]    sweep_addr,
  output logic                  sweep_late,      // sweep writes of the lane strip issued
  output logic                  sweep_tail       // sweep writes of the update strip issued
);

  // SWEEP AND CLEAR
  logic clear_pending;
  logic sweep_last;
  logic active;
  logic busy;

  assign busy = clear_pending | sweep_run | sweep_late | sweep_tail;
  assign accept = cfg_enable & ~busy & ~clear_req;

  // PASS START
  logic       lead_run;       // the lead state describes the next cycle
  logic [2:0] lead_phase;
  logic [8:0] lead_pixel;
  logic       start;

  assign start = fill_done & accept;
  assign active = lead_run | (|at);
  assign sweep_last = &sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
    end else if (clear_req & ~sweep_run) begin
      clear_pending <= 1'b1;
    end else if (~active) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_run <= 1'b0;
      sweep_addr <= '0;
    end else if (sweep_run) begin
      sweep_run <= ~sweep_last;
      sweep_addr <= sweep_addr + 10'd1;
    end else if (clear_pending & ~active) begin
      sweep_run <= 1'b1;
      sweep_addr <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_late <= 1'b0;
      sweep_tail <= 1'b0;
      clear_busy <= 1'b1;
    end else begin
      sweep_late <= sweep_run;
      sweep_tail <= sweep_late;
      clear_busy <= busy | clear_req;
    end
  end

  // SLOT GRID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_run <= 1'b0;
      lead_phase <= '0;
      lead_pixel <= '0;
      pass_buffer <= 1'b0;
    end else if (start) begin
      lead_run <= 1'b1;
      lead_phase <= '0;
      lead_pixel <= '0;
      pass_buffer <= fill_buffer;
    end else if (lead_run) begin
      lead_phase <= lead_phase + 3'd1;
      if (lead_phase == 3'd7) begin
        lead_pixel <= lead_pixel + 9'd1;
        lead_run <= lead_pixel != 9'd511;
      end
    end
  end

  // PIXEL LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at <= '0;
    end else if (lead_run | (|at)) begin
      at <= {at[OFS_LAST-1:0], lead_run & (lead_phase == 3'd0)};
    end
  end

  // FRAME COUNT
  logic [15:0] frame_blocks;     // value in force
  logic [15:0] frame_position;   // passes of the frame under way
  logic [15:0] blocks_now;
  logic        pass_frame;

  assign blocks_now = (frame_position == '0) ? cfg_frame_blocks : frame_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_blocks <= '0;
      frame_position <= '0;
      pass_frame <= 1'b0;
    end else if (start) begin
      frame_blocks <= blocks_now;
      if (blocks_now == '0) begin
        pass_frame <= 1'b0;
        frame_position <= '0;
      end else if (frame_position + 16'd1 == blocks_now) begin
        pass_frame <= 1'b1;
        frame_position <= '0;
      end else begin
        pass_frame <= 1'b0;
        frame_position <= frame_position + 16'd1;
      end
    end else if (~accept) begin
      frame_position <= '0;
    end
  end

  // The frame flag hops along with each pixel, because the next pass can start
  // while the last pixels of this one are still in the lanes.
  logic frame_slot;
  logic frame_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= 1'b0;
      frame_window <= 1'b0;
      link_frame <= 1'b0;
    end else begin
      if (at[0]) begin
        frame_slot <= pass_frame;
      end
      if (at[8]) begin
        frame_window <= frame_slot;
      end
      if (at[16]) begin
        link_frame <= frame_window;
      end
    end
  end

  // BUFFER READ
  assign rd_en = lead_run & (lead_phase[2:1] == 2'b00);
  assign rd_buffer = pass_buffer;
  assign rd_addr = {lead_pixel, lead_phase[0]};

  // HISTORY REQUESTS
  logic hist_read;
  logic hist_write;
  logic hist_change;

  assign hist_read = rd_en;
  assign hist_write = (lead_run & (lead_phase[2:1] == 2'b10)) | sweep_run;
  assign hist_change = hist_read | hist_write | (|hist_wen) | (|hist_ren);

  // One request register per SRAM, placed at its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ren <= '0;
      hist_wen <= '0;
      hist_addr <= '0;
    end else if (hist_change) begin
      hist_ren <= {3{hist_read}};
      hist_wen <= {3{hist_write}};
      hist_addr <= {3{sweep_run ? sweep_addr : {lead_pixel, lead_phase[0]}}};
    end
  end

endmodule
