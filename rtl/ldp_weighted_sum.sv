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
  localparam int PARTIAL_W = COVARIANCE_W + 4;   // covariance times one weight nibble
  localparam int PRODUCT_W = COVARIANCE_W + 16;
  localparam int TOTAL_W = PRODUCT_W + $clog2(N_MULTIPLIERS);

  logic start;

  assign start = upd_valid & upd_frame;

  // PIXEL ENTRY
  logic [MEAN_W-1:0] mean;
  logic [MEAN_W-1:0] entry_mean;
  logic              entry_last;

  assign mean = upd_fields[0][MEAN_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_mean <= '0;
      entry_last <= 1'b0;
    end else if (start) begin
      entry_mean <= mean;
      entry_last <= upd_pixel == 9'(PIXELS - 1);
    end
  end

  // WEIGHTS
  // The weights are taken one cycle after pixel 0 of a frame arrives. They are selected a stage
  // after the fields, so the previous frame's last pixel reads them until that cycle.
  logic                  frame_start;
  logic [N_LAGS:0][15:0] weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start && upd_pixel == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else if (frame_start) begin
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

  // OPERAND OPTIONS
  logic [N_MULTIPLIERS-1:0][7:0][FIELD_W-1:0] field_option;
  logic [N_MULTIPLIERS-1:0][7:0][15:0]        weight_option;

  for (genvar i = 0; i < N_MULTIPLIERS; i++) begin : g_multiplier
    for (genvar j = 0; j < 8; j++) begin : g_step
      localparam int P = j * N_MULTIPLIERS + i;
      if (j < STEPS && P <= N_LAGS) begin : g_product
        if (j == 7) begin : g_late_step
          // Steps start a cycle after the fields arrive, so that the squared mean (two stages) is
          // ready for the first covariance. The last of eight steps then falls after the fields
          // may change, so its field is held from the first cycle.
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

  // FIELD SELECTION AND SQUARED MEAN
  logic [N_MULTIPLIERS-1:0][FIELD_W-1:0] field_select;
  logic [2:0]                            select_step;
  logic                                  select_valid;
  logic [SQUARE_W-1:0]                   square;
  logic                                  select_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_select <= '0;
      select_step <= '0;
    end else if (step_active) begin
      for (int i = 0; i < N_MULTIPLIERS; i++) begin
        field_select[i] <= field_option[i][step];
      end
      select_step <= step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      select_last <= 1'b0;
    end else if (step_active && step == '0) begin
      square <= entry_mean * entry_mean;
      select_last <= entry_last;
    end
  end

  // COVARIANCE C = 4 A - D AND WEIGHT
  logic [N_MULTIPLIERS-1:0][COVARIANCE_W-1:0] covariance;
  logic [N_MULTIPLIERS-1:0][15:0]             factor;
  logic                                       operand_valid;
  logic                                       operand_first;
  logic                                       operand_final;
  logic [SQUARE_W-1:0]                        operand_square;
  logic                                       operand_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covariance <= '0;
      factor <= '0;
      operand_first <= 1'b0;
      operand_final <= 1'b0;
    end else if (select_valid) begin
      for (int i = 0; i < N_MULTIPLIERS; i++) begin
        covariance[i] <= {1'b0, field_select[i], 2'b00} - {1'b0, square};
        factor[i] <= weight_option[i][select_step];
      end
      operand_first <= select_step == '0;
      operand_final <= select_step == 3'(STEPS - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_square <= '0;
      operand_last <= 1'b0;
    end else if (select_valid && select_step == '0) begin
      operand_square <= square;
      operand_last <= select_last;
    end
  end

  // PARTIAL PRODUCTS
  // Each 29 x 16 product is cut at the weight's nibbles: three unsigned, the top one signed.
  logic [N_MULTIPLIERS-1:0][3:0][PARTIAL_W-1:0] partial;
  logic [N_MULTIPLIERS-1:0][3:0][PARTIAL_W-1:0] partial_result;
  logic                                         partial_valid;
  logic                                         partial_first;
  logic                                         partial_final;
  logic [SQUARE_W-1:0]                          partial_square;
  logic                                         partial_last;

  for (genvar i = 0; i < N_MULTIPLIERS; i++) begin : g_partial
    logic signed [PARTIAL_W-1:0] wide_covariance;

    assign wide_covariance = PARTIAL_W'($signed(covariance[i]));

    for (genvar k = 0; k < 4; k++) begin : g_nibble
      logic signed [PARTIAL_W-1:0] nibble;

      if (k == 3) begin : g_signed
        assign nibble = PARTIAL_W'($signed(factor[i][15:12]));
      end else begin : g_unsigned
        assign nibble = PARTIAL_W'(factor[i][4 * k + 3:4 * k]);
      end

      assign partial_result[i][k] = wide_covariance * nibble;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_first <= 1'b0;
      partial_final <= 1'b0;
    end else if (operand_valid) begin
      partial <= partial_result;
      partial_first <= operand_first;
      partial_final <= operand_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_square <= '0;
      partial_last <= 1'b0;
    end else if (operand_valid && operand_first) begin
      partial_square <= operand_square;
      partial_last <= operand_last;
    end
  end

  // PRODUCTS
  logic [N_MULTIPLIERS-1:0][PRODUCT_W-1:0] product;
  logic [N_MULTIPLIERS-1:0][PRODUCT_W-1:0] product_result;
  logic                                    product_valid;
  logic                                    product_first;
  logic                                    product_final;
  logic [SQUARE_W-1:0]                     product_square;
  logic                                    product_last;

  always_comb begin
    for (int i = 0; i < N_MULTIPLIERS; i++) begin
      product_result[i] = PRODUCT_W'($signed(partial[i][0]))
                        + (PRODUCT_W'($signed(partial[i][1])) <<< 4)
                        + (PRODUCT_W'($signed(partial[i][2])) <<< 8)
                        + (PRODUCT_W'($signed(partial[i][3])) <<< 12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_first <= 1'b0;
      product_final <= 1'b0;
    end else if (partial_valid) begin
      product <= product_result;
      product_first <= partial_first;
      product_final <= partial_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_square <= '0;
      product_last <= 1'b0;
    end else if (partial_valid && partial_first) begin
      product_square <= partial_square;
      product_last <= partial_last;
    end
  end

  // SUM OF THE STEP
  // The concentration product is set aside on the first step, for the last.
  logic signed [TOTAL_W-1:0]  total_result;
  logic [TOTAL_W-1:0]         total;
  logic [PRODUCT_W-1:0]       concentration_product;
  logic                       total_valid;
  logic                       total_first;
  logic                       total_final;
  logic [SQUARE_W-1:0]        total_square;
  logic                       total_last;

  always_comb begin
    total_result = '0;
    for (int i = 0; i < N_MULTIPLIERS; i++) begin
      if (i != 0 || !product_first) begin
        total_result = total_result + TOTAL_W'($signed(product[i]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      total_first <= 1'b0;
      total_final <= 1'b0;
    end else if (product_valid) begin
      total <= total_result;
      total_first <= product_first;
      total_final <= product_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      concentration_product <= '0;
      total_square <= '0;
      total_last <= 1'b0;
    end else if (product_valid && product_first) begin
      concentration_product <= product[0];
      total_square <= product_square;
      total_last <= product_last;
    end
  end

  // ACCUMULATION
  // Sums start from D and add each product twice, which gives 2 N + D for the divider. The
  // last step writes the result registers, which then hold for a whole pixel.
  logic signed [SUM_W-1:0] accumulator;
  logic signed [SUM_W-1:0] base;
  logic signed [SUM_W-1:0] running;

  assign base = total_first ? SUM_W'(total_square) : accumulator;
  assign running = base + (SUM_W'($signed(total)) <<< 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (total_valid && !total_final) begin
      accumulator <= running;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_perfusion <= '0;
      sum_concentration <= '0;
      sum_square <= '0;
      sum_last <= 1'b0;
    end else if (total_valid && total_final) begin
      sum_perfusion <= running;
      sum_concentration <= CONCENTRATION_W'(total_square)
                         + (CONCENTRATION_W'($signed(concentration_product)) <<< 1);
      sum_square <= total_square;
      sum_last <= total_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid & total_final;
    end
  end

  assign busy = step_active | select_valid | operand_valid | partial_valid | product_valid
              | total_valid | sum_valid;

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
