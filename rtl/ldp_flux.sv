// Flux unit: perfusion and concentration of each pixel of a frame pass, sent as a result stream.
module ldp_flux
  import ldp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              upd_valid,
  input  logic                              upd_frame,
  input  logic [8:0]                        upd_pixel,
  input  logic [N_FIELDS-1:0][FIELD_W-1:0]  upd_fields,
  input  logic [N_LAGS:0][15:0]             cfg_weight,
  output logic [31:0]                       m_axis_tdata,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic                              m_axis_tlast,
  output logic                              result_drop,
  output logic                              frame_sent
);

  // D = M * M of a 14-bit mean needs 28 bits, and C = 4 A - D one more with its sign.
  // A product w C stays below 2^43 in magnitude, and 2 N + D below 2^(SUM_W - 1).
  localparam int SQUARE_W = 28;
  localparam int SUM_W = 45 + $clog2(N_LAGS + 1);
  localparam int CONCENTRATION_W = 46;

  // CLOCK GATE
  // The gate opens with the first pixel of a frame pass and stays open while any pixel is in the
  // weighted sum, the range check or a divider. The FIFO runs on the free clock with enables of
  // its own.
  logic       flux_clk;
  logic       sum_busy;
  logic [1:0] divider_load;
  logic [1:0] divider_busy;
  logic       flux_enable;

  assign flux_enable = (upd_valid & upd_frame) | sum_busy | (|divider_load) | (|divider_busy);

  ldp_clock_gate u_flux_gate (
    .clk     (clk),
    .enable  (flux_enable),
    .scan_en (scan_en),
    .gclk    (flux_clk)
  );

  // WEIGHTED SUM
  logic                       sum_valid;
  logic [SUM_W-1:0]           sum_perfusion;
  logic [CONCENTRATION_W-1:0] sum_concentration;
  logic [SQUARE_W-1:0]        sum_square;
  logic                       sum_last;

  ldp_weighted_sum #(
    .SUM_W           (SUM_W),
    .CONCENTRATION_W (CONCENTRATION_W),
    .SQUARE_W        (SQUARE_W)
  ) u_sum (
    .clk               (flux_clk),
    .rst_n             (rst_n),
    .upd_valid         (upd_valid),
    .upd_frame         (upd_frame),
    .upd_pixel         (upd_pixel),
    .upd_fields        (upd_fields),
    .cfg_weight        (cfg_weight),
    .sum_valid         (sum_valid),
    .sum_perfusion     (sum_perfusion),
    .sum_concentration (sum_concentration),
    .sum_square        (sum_square),
    .sum_last          (sum_last),
    .busy              (sum_busy)
  );

  // RANGE CHECK
  // The sums hold for a whole pixel after sum_valid, so the range is checked in that cycle and
  // the divider whose turn it is loads in the next, from registered flags.
  logic [1:0][SUM_W-1:0] dividend;
  logic [1:0]            clamp_zero;
  logic [1:0]            clamp_max;

  assign dividend[0] = sum_perfusion;
  assign dividend[1] = SUM_W'($signed(sum_concentration));

  always_ff @(posedge flux_clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_zero <= '0;
      clamp_max <= '0;
    end else if (sum_valid) begin
      for (int q = 0; q < 2; q++) begin
        clamp_zero[q] <= dividend[q][SUM_W-1] || sum_square == '0;
        clamp_max[q] <= dividend[q][SUM_W-2:16] >= (SUM_W - 17)'({sum_square, 1'b0});
      end
    end
  end

  // DIVIDERS
  // A division takes 16 cycles and pixels come every 8, so two dividers take turns.
  logic                  next_divider;
  logic [1:0]            divider_done;
  logic [1:0][1:0][15:0] divider_result;
  logic [1:0]            divider_last;

  always_ff @(posedge flux_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_divider <= 1'b0;
      divider_load <= '0;
    end else begin
      if (sum_valid) begin
        next_divider <= ~next_divider;
      end
      divider_load[0] <= sum_valid & ~next_divider;
      divider_load[1] <= sum_valid & next_divider;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_divider
    ldp_divider #(
      .SUM_W    (SUM_W),
      .SQUARE_W (SQUARE_W)
    ) u_divider (
      .clk         (flux_clk),
      .rst_n       (rst_n),
      .load        (divider_load[d]),
      .dividend    (dividend),
      .square      (sum_square),
      .clamp_zero  (clamp_zero),
      .clamp_max   (clamp_max),
      .last        (sum_last),
      .busy        (divider_busy[d]),
      .done        (divider_done[d]),
      .result      (divider_result[d]),
      .result_last (divider_last[d])
    );
  end

  // RESULT STREAM
  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  assign push = |divider_done;
  assign push_data = divider_done[1] ? divider_result[1] : divider_result[0];
  assign push_last = divider_done[1] ? divider_last[1] : divider_last[0];

  ldp_result_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .result_drop   (result_drop),
    .frame_sent    (frame_sent)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(divider_done[0] && divider_done[1]))
        else $error("both dividers finished in one cycle");
    end
  end
`endif

endmodule
