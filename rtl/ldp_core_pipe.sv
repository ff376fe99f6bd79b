// Sample pipeline: stream input, buffers, scheduler, window, lanes and accumulator update.
module ldp_core_pipe
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [15:0]                       s_axis_tdata,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,
  input  logic                              s_axis_tlast,

  input  logic                              cfg_enable,
  input  logic                              clear_req,
  input  logic [3:0]                        cfg_shift,
  input  logic [15:0]                       cfg_frame_blocks,
  output logic                              clear_busy,
  output logic                              line_error,

  output logic [N_SRAMS-1:0]                sram_mem_clk,
  output logic [N_SRAMS-1:0]                sram_reg_clk,
  output logic [N_SRAMS-1:0]                sram_wen,
  output logic [N_SRAMS-1:0]                sram_ren,
  output logic [N_SRAMS-1:0][9:0]           sram_addr,
  output logic [N_SRAMS-1:0][63:0]          sram_din,
  output logic [N_SRAMS-1:0][63:0]          sram_bm,
  input  logic [N_SRAMS-1:0][63:0]          sram_dout,

  output logic                              upd_valid,
  output logic                              upd_frame,
  output logic [8:0]                        upd_pixel,
  output logic [N_FIELDS-1:0][FIELD_W-1:0]  upd_fields
);

  localparam int SRAM_HIST_LAST = SRAM_HIST0 + 2;
  localparam int SRAM_ACC_WIDE_LAST = SRAM_ACC0 + WIDE_RAMS - 1;
  localparam int SRAM_ACC6 = SRAM_ACC0 + WIDE_RAMS;

  // The stream is ready whenever the core is out of reset. The core reset
  // comes straight from the synchronizer's last flop.
  assign s_axis_tready = rst_n;

  // CLOCK GATES
  logic fill_clk;
  logic lane_clk;
  logic update_clk;
  logic buf_mem_clk;
  logic hist_mem_clk;
  logic acc_mem_clk;
  logic fill_en;
  logic lane_en;
  logic update_en;
  logic buf_mem_en;
  logic hist_mem_en;
  logic acc_mem_en;

  ldp_clock_gate u_fill_gate     (.clk(clk), .enable(fill_en),     .scan_en(scan_en), .gclk(fill_clk));
  ldp_clock_gate u_lane_gate     (.clk(clk), .enable(lane_en),     .scan_en(scan_en), .gclk(lane_clk));
  ldp_clock_gate u_update_gate   (.clk(clk), .enable(update_en),   .scan_en(scan_en), .gclk(update_clk));
  ldp_clock_gate u_buf_mem_gate  (.clk(clk), .enable(buf_mem_en),  .scan_en(scan_en), .gclk(buf_mem_clk));
  ldp_clock_gate u_hist_mem_gate (.clk(clk), .enable(hist_mem_en), .scan_en(scan_en), .gclk(hist_mem_clk));
  ldp_clock_gate u_acc_mem_gate  (.clk(clk), .enable(acc_mem_en),  .scan_en(scan_en), .gclk(acc_mem_clk));

  for (genvar ram = 0; ram < N_SRAMS; ram++) begin : g_sram_clock
    if (ram < SRAM_HIST0) begin : g_buffer
      assign sram_mem_clk[ram] = buf_mem_clk;
      assign sram_reg_clk[ram] = lane_clk;
    end else if (ram < SRAM_ACC0) begin : g_history
      assign sram_mem_clk[ram] = hist_mem_clk;
      assign sram_reg_clk[ram] = lane_clk;
    end else begin : g_accumulator
      assign sram_mem_clk[ram] = acc_mem_clk;
      assign sram_reg_clk[ram] = update_clk;
    end
  end

  // STREAM INPUT
  logic        accept;
  logic        stream_busy;
  logic        wr_en;
  logic        wr_buffer;
  logic [9:0]  wr_addr;
  logic [1:0]  wr_lane;
  logic [11:0] wr_data;
  logic        fill_done;
  logic        fill_buffer;

  ldp_stream_in u_stream (
    .clk           (clk),
    .fill_clk      (fill_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .accept        (accept),
    .busy          (stream_busy),
    .wr_en         (wr_en),
    .wr_buffer     (wr_buffer),
    .wr_addr       (wr_addr),
    .wr_lane       (wr_lane),
    .wr_data       (wr_data),
    .fill_done     (fill_done),
    .fill_buffer   (fill_buffer),
    .line_error    (line_error)
  );

  // SCHEDULER
  logic                 rd_en;
  logic                 rd_buffer;
  logic [9:0]           rd_addr;
  logic [OFS_LAST:0]    at;
  logic                 pass_buffer;
  logic                 link_frame;
  logic                 sweep_run;
  logic [9:0]           sweep_addr;
  logic                 sweep_late;
  logic                 sweep_tail;

  ldp_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .clear_req        (clear_req),
    .cfg_frame_blocks (cfg_frame_blocks),
    .fill_done        (fill_done),
    .fill_buffer      (fill_buffer),
    .accept           (accept),
    .clear_busy       (clear_busy),
    .rd_en            (rd_en),
    .rd_buffer        (rd_buffer),
    .rd_addr          (rd_addr),
    .at               (at),
    .pass_buffer      (pass_buffer),
    .link_frame       (link_frame),
    .hist_wen         (sram_wen[SRAM_HIST_LAST:SRAM_HIST0]),
    .hist_ren         (sram_ren[SRAM_HIST_LAST:SRAM_HIST0]),
    .hist_addr        (sram_addr[SRAM_HIST_LAST:SRAM_HIST0]),
    .sweep_run        (sweep_run),
    .sweep_addr       (sweep_addr),
    .sweep_late       (sweep_late),
    .sweep_tail       (sweep_tail)
  );

  // BLOCK BUFFERS
  logic        buffer_busy;
  logic [63:0] buffer_din;
  logic [63:0] buffer_bm;

  ldp_buffer_ctrl u_buffer (
    .clk       (fill_clk),
    .rst_n     (rst_n),
    .wr_en     (wr_en),
    .wr_buffer (wr_buffer),
    .wr_addr   (wr_addr),
    .wr_lane   (wr_lane),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_buffer (rd_buffer),
    .rd_addr   (rd_addr),
    .ram_wen   (sram_wen[SRAM_BUF1:SRAM_BUF0]),
    .ram_ren   (sram_ren[SRAM_BUF1:SRAM_BUF0]),
    .ram_addr  (sram_addr[SRAM_BUF1:SRAM_BUF0]),
    .ram_din   (buffer_din),
    .ram_bm    (buffer_bm),
    .busy      (buffer_busy)
  );

  assign sram_din[SRAM_BUF0] = buffer_din;
  assign sram_din[SRAM_BUF1] = buffer_din;
  assign sram_bm[SRAM_BUF0] = buffer_bm;
  assign sram_bm[SRAM_BUF1] = buffer_bm;

  // WINDOW
  logic [N_CURRENT-1:0][SAMPLE_W-1:0] current;
  logic [N_LAGS:0][SAMPLE_W-1:0]      tap;

  ldp_window u_window (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .stage_load  (at[OFS_STAGE]),
    .hist_load0  (at[OFS_HIST_ROW0]),
    .hist_load1  (at[OFS_HIST_ROW1]),
    .window_load (at[OFS_WINDOW]),
    .sweep       (sweep_run),
    .pass_buffer (pass_buffer),
    .buf_dout    (sram_dout[SRAM_BUF1:SRAM_BUF0]),
    .hist_dout   (sram_dout[SRAM_HIST_LAST:SRAM_HIST0]),
    .hist_din    (sram_din[SRAM_HIST_LAST:SRAM_HIST0]),
    .current     (current),
    .tap         (tap)
  );

  for (genvar ram = SRAM_HIST0; ram <= SRAM_HIST_LAST; ram++) begin : g_hist_mask
    assign sram_bm[ram] = '1;
  end

  // CORRELATOR
  logic [N_FIELDS-1:0][FIELD_W-1:0] field_half;

  ldp_correlator u_correlator (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .first_next (at[OFS_FIRST-1]),
    .taken_next (at[OFS_SERIAL-1]),
    .current   (current),
    .tap       (tap),
    .field_half (field_half)
  );

  // LINK
  logic [LINK_SLOTS-1:0][FIELD_W-1:0] launch;
  logic [LINK_SLOTS-1:0][FIELD_W-1:0] arrive;
  logic [OFS_LAST:OFS_TOKEN]        arrive_line;
  logic                             arrive_frame;
  logic                             arrive_sweep;
  logic [9:0]                       arrive_sweep_addr;

  ldp_link u_link (
    .lane_clk     (lane_clk),
    .update_clk   (update_clk),
    .rst_n        (rst_n),
    .load         (at[OFS_SERIAL]),
    .field_half   (field_half),
    .token        (at[OFS_LINK]),
    .frame        (link_frame),
    .sweep        (sweep_run),
    .launch       (launch),
    .arrive       (arrive),
    .arrive_line  (arrive_line),
    .arrive_frame (arrive_frame),
    .arrive_sweep (arrive_sweep),
    .sweep_addr   (arrive_sweep_addr)
  );

  // UPDATE, WIDE STRIP (u_acc0..u_acc5)
  logic [WIDE_USED-1:0][FIELD_W-1:0] wide_row0;
  logic [WIDE_USED-1:0][FIELD_W-1:0] wide_row1;
  logic [8:0]                        wide_pixel;

  ldp_update #(
    .FIRST    (0),
    .COUNT    (WIDE_USED),
    .RAMS     (WIDE_RAMS),
    .RAM_BASE (0),
    .ARRIVE   (OFS_TOKEN)
  ) u_update_wide (
    .clk        (update_clk),
    .rst_n      (rst_n),
    .line       (arrive_line),
    .sweep      (arrive_sweep),
    .sweep_addr (arrive_sweep_addr),
    .cfg_shift  (cfg_shift),
    .half_in    (arrive),
    .acc_dout   (sram_dout[SRAM_ACC_WIDE_LAST:SRAM_ACC0]),
    .acc_ren    (sram_ren[SRAM_ACC_WIDE_LAST:SRAM_ACC0]),
    .acc_wen    (sram_wen[SRAM_ACC_WIDE_LAST:SRAM_ACC0]),
    .acc_addr   (sram_addr[SRAM_ACC_WIDE_LAST:SRAM_ACC0]),
    .acc_din    (sram_din[SRAM_ACC_WIDE_LAST:SRAM_ACC0]),
    .row0_field (wide_row0),
    .row1_field (wide_row1),
    .pixel      (wide_pixel)
  );

  // UPDATE, NARROW STRIP (u_acc6)
  // It sits beside the lanes and takes its sums from the launch register,
  // where the last link beat waits at offset 26.
  logic [NARROW_COUNT-1:0][FIELD_W-1:0] narrow_row0;
  logic [NARROW_COUNT-1:0][FIELD_W-1:0] narrow_row1;

  if (NARROW_FIELDS > 0) begin : g_narrow
    logic [8:0] unused_pixel;

    ldp_update #(
      .FIRST    (WIDE_FIELDS),
      .COUNT    (NARROW_FIELDS),
      .RAMS     (1),
      .RAM_BASE (WIDE_RAMS),
      .ARRIVE   (OFS_LINK)
    ) u_update_narrow (
      .clk        (update_clk),
      .rst_n      (rst_n),
      .line       (at[OFS_LAST:OFS_TOKEN]),
      .sweep      (sweep_run),
      .sweep_addr (sweep_addr),
      .cfg_shift  (cfg_shift),
      .half_in    (launch),
      .acc_dout   (sram_dout[SRAM_ACC6]),
      .acc_ren    (sram_ren[SRAM_ACC6]),
      .acc_wen    (sram_wen[SRAM_ACC6]),
      .acc_addr   (sram_addr[SRAM_ACC6]),
      .acc_din    (sram_din[SRAM_ACC6]),
      .row0_field (narrow_row0),
      .row1_field (narrow_row1),
      .pixel      (unused_pixel)
    );
  end else begin : g_no_narrow
    logic [73+LINK_SLOTS*FIELD_W:0] unused_narrow;

    assign unused_narrow = {sram_dout[SRAM_ACC6], sweep_addr, launch};
    assign sram_ren[SRAM_ACC6] = 1'b0;
    assign sram_wen[SRAM_ACC6] = 1'b0;
    assign sram_addr[SRAM_ACC6] = '0;
    assign sram_din[SRAM_ACC6] = '0;
    assign narrow_row0 = '0;
    assign narrow_row1 = '0;
  end

  for (genvar ram = SRAM_ACC0; ram < N_SRAMS; ram++) begin : g_acc_mask
    assign sram_bm[ram] = '1;
  end

  // UPDATE BUNDLE
  ldp_bundle u_bundle (
    .clk         (update_clk),
    .rst_n       (rst_n),
    .line        (arrive_line),
    .frame       (arrive_frame),
    .pixel       (wide_pixel),
    .wide_row0   (wide_row0),
    .wide_row1   (wide_row1),
    .narrow_row0 (narrow_row0),
    .narrow_row1 (narrow_row1),
    .upd_valid   (upd_valid),
    .upd_frame   (upd_frame),
    .upd_pixel   (upd_pixel),
    .upd_fields  (upd_fields)
  );

  // CLOCK ENABLES
  // Each group runs while a pixel is at an offset that loads one of its
  // registers. The SRAM clocks run in the cycles that hold a request.
  // Every gate is open in reset, so that each register sees a clock edge while
  // its reset is held, even where the reset started without a falling edge.
  logic in_reset;

  assign in_reset = ~rst_n;
  assign fill_en = stream_busy | buffer_busy | in_reset;
  assign lane_en = (|at[OFS_SERIAL+LINK_BEATS-1:0]) | sweep_run | in_reset;
  assign update_en = (|at[OFS_LAST:OFS_LINK]) | sweep_run | sweep_late | sweep_tail | in_reset;
  assign buf_mem_en = (|sram_ren[SRAM_BUF1:SRAM_BUF0]) | (|sram_wen[SRAM_BUF1:SRAM_BUF0]) | in_reset;
  assign hist_mem_en = (|sram_ren[SRAM_HIST_LAST:SRAM_HIST0]) | (|sram_wen[SRAM_HIST_LAST:SRAM_HIST0]) |
                       in_reset;
  assign acc_mem_en = at[OFS_ACC_RD0] | at[OFS_ACC_RD1] | at[OFS_ACC_WR0] | at[OFS_ACC_WR1] |
                      sweep_late | sweep_tail | in_reset;

`ifndef SYNTHESIS
  // CHECKS
  // A request always meets an open SRAM clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (buf_mem_en || !(|sram_ren[SRAM_BUF1:SRAM_BUF0] || |sram_wen[SRAM_BUF1:SRAM_BUF0]))
        else $error("ldp_core_pipe: buffer request with its clock off");
      assert (hist_mem_en || !(|sram_ren[SRAM_HIST_LAST:SRAM_HIST0] || |sram_wen[SRAM_HIST_LAST:SRAM_HIST0]))
        else $error("ldp_core_pipe: history request with its clock off");
      assert (acc_mem_en || !(|sram_ren[N_SRAMS-1:SRAM_ACC0] || |sram_wen[N_SRAMS-1:SRAM_ACC0]))
        else $error("ldp_core_pipe: accumulator request with its clock off");
    end
  end

  // A buffer SRAM is never read and written in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(sram_ren[SRAM_BUF0] && sram_wen[SRAM_BUF0]) && !(sram_ren[SRAM_BUF1] && sram_wen[SRAM_BUF1]))
        else $error("ldp_core_pipe: a buffer read and written in one cycle");
    end
  end

  // Every pixel's first accumulator read issue and last write issue lie at
  // most six cycles apart. Sweep writes are not pixel visits.
  longint unsigned cycle;
  longint unsigned first_read [PIXELS];
  bit              visited [PIXELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        visited[pixel] <= 1'b0;
        first_read[pixel] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
      for (int ram = SRAM_ACC0; ram < N_SRAMS; ram++) begin
        if (sram_ren[ram]) begin
          if (!visited[sram_addr[ram][9:1]] || cycle - first_read[sram_addr[ram][9:1]] > 8) begin
            visited[sram_addr[ram][9:1]] <= 1'b1;
            first_read[sram_addr[ram][9:1]] <= cycle;
          end
        end
        if (sram_wen[ram] && !sweep_late && !sweep_tail) begin
          assert (visited[sram_addr[ram][9:1]] && cycle - first_read[sram_addr[ram][9:1]] <= 6)
            else $error("ldp_core_pipe: pixel %0d written %0d cycles after its first read",
                        sram_addr[ram][9:1], cycle - first_read[sram_addr[ram][9:1]]);
        end
      end
    end
  end
`endif

endmodule
