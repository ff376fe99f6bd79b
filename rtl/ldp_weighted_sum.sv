// Weighted lag sums of one pixel of a frame pass, with the rounding offset already added.
module ldp_weighted_sum
  import ldp_pkg::*;
#(
  parameter int SUM_W = 50,
  parameter int CONCENTRATION_W = 46,
  parameter int SQUARE_W = 28
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                upd_valid,
  input  logic                                upd_frame,
  input  logic [8:0]                          upd_pixel,
  input  logic [N_FIELDS-1:0][FIELD_W-1:0]    upd_fields,
  input  logic [N_LAGS:0][15:0]               cfg_weight,
  output logic                                sum_valid,
  output logic [SUM_W-1:0]                    sum_perfusion,      // 2 N_perf + D
  output logic [CONCENTRATION_W-1:0]          sum_concentration,  // 2 N_conc + D
  output logic [SQUARE_W-1:0]                 sum_square,         // D
  output logic                                sum_last,
  output logic                                busy
);

  // Product p is lag p with weight p. Product 0 is the concentration term.
  // The products are spread over N_MULTIPLIERS multipliers and STEPS cycles.
  localparam int N_PRODUCTS = N_LAGS + 1;
  localparam int N_MULTIPLIERS = (N_PRODUCTS + 7) / 8;
  localparam int STEPS = (N_PRODUCTS + N_MULTIPLIERS - 1) / N_MULTIPLIERS;
  localparam int MEAN_W = SQUARE_W / 2;
  localparam int COVARIANCE_W = SQUARE_W + 1;
  localparam int LOW_W = COVARIANCE_W + 8;   // covariance times the unsigned low weight byte
  localparam int HIGH_W = COVARIANCE_W + 7;  // covariance times the signed high weight byte

  logic start;

  assign start = upd_valid & upd_frame;

  // SQUARED MEAN, PIXEL FLAG AND WEIGHTS
  logic [SQUARE_W-1:0]   square;
  logic                  pixel_last;
  logic [N_LAGS:0][15:0] weight;
  logic [MEAN_W-1:0]     mean;

  assign mean = upd_fields[0][MEAN_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      pixel_last <= 1'b0;
    end else if (start) begin
      square <= mean * mean;
      pixel_last <= upd_pixel == 9'(PIXELS - 1);
    end
  end

  // The weights in force for a frame are those of the cycle in which pixel 0 arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else if (start && upd_pixel == '0) begin
      weight <= cfg_weight;
    end
  end

  // STEP SEQUENCE
  logic       step_active;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= '0;
    end else if (start) begin
      step_active <= 1'b1;
      step <= '0;
    end else if (step_active) begin
      step_active <= step != 3'(STEPS - 1);
      step <= step + 3'd1;
    end
  end

  // OPERAND SELECTION
  logic [N_MULTIPLIERS-1:0][7:0][FIELD_W-1:0] field_option;
  logic [N_MULTIPLIERS-1:0][7:0][15:0]        weight_option;

  for (genvar i = 0; i < N_MULTIPLIERS; i++) begin : g_multiplier
    for (genvar j = 0; j < 8; j++) begin : g_step
      localparam int P = j * N_MULTIPLIERS + i;
      if (j < STEPS && P <= N_LAGS) begin : g_product
        if (j == 7) begin : g_late_step
          // The squared mean is ready one cycle after the fields, so the last of eight steps falls
          // in the cycle after the fields may change. Its field is held from the first cycle.
          logic [FIELD_W-1:0] late_field;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              late_field <= '0;
            end else if (start) begin
              late_field <= upd_fields[P + 1];
            end
          end

          assign field_option[i][j] = late_field;
        end else begin : g_direct_step
          assign field_option[i][j] = upd_fields[P + 1];
        end
        assign weight_option[i][j] = weight[P];
      end else begin : g_idle
        assign field_option[i][j] = '0;
        assign weight_option[i][j] = '0;
      end
    end
  end

  // COVARIANCE C = 4 A - D
  logic [N_MULTIPLIERS-1:0][COVARIANCE_W-1:0] covariance;
  logic [N_MULTIPLIERS-1:0][15:0]             factor;
  logic                                       operand_valid;
  logic                                       operand_first;
  logic                                       operand_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= step_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covariance <= '0;
      factor <= '0;
      operand_first <= 1'b0;
      operand_final <= 1'b0;
    end else if (step_active) begin
      for (int i = 0; i < N_MULTIPLIERS; i++) begin
        covariance[i] <= {1'b0, field_option[i][step], 2'b00} - {1'b0, square};
        factor[i] <= weight_option[i][step];
      end
      operand_first <= step == '0;
      operand_final <= step == 3'(STEPS - 1);
    end
  end

  // PARTIAL PRODUCTS
  // Each 16 x 29 product is split at the weight's byte boundary and summed in the next stage.
  logic [N_MULTIPLIERS-1:0][LOW_W-1:0]  product_low;
  logic [N_MULTIPLIERS-1:0][HIGH_W-1:0] product_high;
  logic [N_MULTIPLIERS-1:0][LOW_W-1:0]  low_result;
  logic [N_MULTIPLIERS-1:0][HIGH_W-1:0] high_result;
  logic                                 product_valid;
  logic                                 product_first;
  logic                                 product_final;

  for (genvar i = 0; i < N_MULTIPLIERS; i++) begin : g_partial
    logic signed [LOW_W-1:0]  low_covariance;
    logic signed [LOW_W-1:0]  low_factor;
    logic signed [HIGH_W-1:0] high_covariance;
    logic signed [HIGH_W-1:0] high_factor;

    assign low_covariance = LOW_W'($signed(covariance[i]));
    assign low_factor = LOW_W'(factor[i][7:0]);
    assign high_covariance = HIGH_W'($signed(covariance[i]));
    assign high_factor = HIGH_W'($signed(factor[i][15:8]));
    assign low_result[i] = low_covariance * low_factor;
    assign high_result[i] = high_covariance * high_factor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_first <= 1'b0;
      product_final <= 1'b0;
    end else if (operand_valid) begin
      product_low <= low_result;
      product_high <= high_result;
      product_first <= operand_first;
      product_final <= operand_final;
    end
  end

  // ACCUMULATION
  // Sums start from D and add each product twice, which gives 2 N + D for the divider.
  logic signed [SUM_W-1:0]           step_total;
  logic signed [CONCENTRATION_W-1:0] concentration_product;

  always_comb begin
    step_total = '0;
    for (int i = 0; i < N_MULTIPLIERS; i++) begin
      if (i != 0 || !product_first) begin
        step_total = step_total + (SUM_W'($signed(product_high[i])) <<< 8) + SUM_W'($signed(product_low[i]));
      end
    end
  end

  assign concentration_product = (CONCENTRATION_W'($signed(product_high[0])) <<< 8)
                               + CONCENTRATION_W'($signed(product_low[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_perfusion <= '0;
    end else if (product_valid) begin
      if (product_first) begin
        sum_perfusion <= SUM_W'(square) + (step_total <<< 1);
      end else begin
        sum_perfusion <= sum_perfusion + (step_total <<< 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_concentration <= '0;
      sum_square <= '0;
      sum_last <= 1'b0;
    end else if (product_valid && product_first) begin
      sum_concentration <= CONCENTRATION_W'(square) + (concentration_product <<< 1);
      sum_square <= square;
      sum_last <= pixel_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & product_final;
    end
  end

  assign busy = step_active | operand_valid | product_valid | sum_valid;

`ifndef SYNTHESIS
  // The mean averages 12-bit samples with two fraction bits, so it never needs more than MEAN_W
  // bits. A new pixel must not arrive before the previous one has issued its last step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && start) begin
      assert (upd_fields[0][FIELD_W-1:MEAN_W] == '0)
        else $error("mean field exceeds %0d bits", MEAN_W);
      assert (!step_active || step == 3'(STEPS - 1))
        else $error("frame pixels closer than %0d cycles", STEPS);
    end
  end
`endif

endmodule
