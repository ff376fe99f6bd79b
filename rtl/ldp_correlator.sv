// Correlator array: mean lane and lanes for lags 0 to N_LAGS.
module ldp_correlator
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                first_next,
  input  logic                                taken_next,
  input  logic [N_CURRENT-1:0][SAMPLE_W-1:0]  current,
  input  logic [N_LAGS:0][SAMPLE_W-1:0]       tap,
  output logic [N_FIELDS-1:0][FIELD_W-1:0]    field_half    // floor(S / 2) of each field
);

  logic [SAMPLE_W+1:0] mean_half;

  // Consumer u of the current sample (0 mean, 1 + k lag k) uses copy u / CURRENT_SHARE
  ldp_mean_lane u_mean (
    .clk     (clk),
    .rst_n   (rst_n),
    .first_next (first_next),
    .current    (current[0]),
    .half    (mean_half)
  );

  assign field_half[0] = FIELD_W'(mean_half);

  for (genvar k = 0; k <= N_LAGS; k++) begin : g_lane
    ldp_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .first_next (first_next),
      .taken_next (taken_next),
      .current (current[(k + 1) / CURRENT_SHARE]),
      .tap     (tap[k]),
      .half    (field_half[k + 1])
    );
  end

endmodule
