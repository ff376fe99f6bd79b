// Radix-2 restoring divider for the two results of one pixel, one quotient bit a cycle.
module ldp_divider #(
  parameter int SUM_W = 50,
  parameter int SQUARE_W = 28
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic [1:0][SUM_W-1:0]     dividend,     // 2 N + D, signed, perfusion in 0
  input  logic [SQUARE_W-1:0]       square,       // D
  input  logic [1:0]                clamp_zero,   // negative dividend or D = 0
  input  logic [1:0]                clamp_max,    // quotient above 65535
  input  logic                      last,
  output logic                      busy,
  output logic                      done,
  output logic [1:0][15:0]          result,
  output logic                      result_last
);

  // The divisor is 2 D, so its bit 0 is zero and only D is kept.
  // While the quotient fits 16 bits the remainder stays below 2 D, which needs SQUARE_W + 1 bits.
  localparam int REMAINDER_W = SQUARE_W + 1;
  localparam int TRIAL_W = REMAINDER_W + 1;

  // CONTROL
  logic [3:0]          count;
  logic [SQUARE_W-1:0] divisor_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (load) begin
      busy <= 1'b1;
      count <= 4'd15;
    end else if (busy) begin
      busy <= count != '0;
      if (count != '0) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_half <= '0;
      result_last <= 1'b0;
    end else if (load) begin
      divisor_half <= square;
      result_last <= last;
    end
  end

  assign done = busy && count == '0;

  // QUOTIENTS
  // The load cycle forms quotient bit 15 and the other 15 bits follow. The steps are exact only
  // while the quotient fits 16 bits, so the clamp flags, checked a cycle ahead, override them.
  for (genvar q = 0; q < 2; q++) begin : g_quotient
    logic [REMAINDER_W-1:0] remainder;
    logic [15:0]            bits;       // dividend bits still to use, then quotient bits
    logic                   force_zero;
    logic                   force_max;
    logic [TRIAL_W-1:0]     trial;
    logic [SQUARE_W-1:0]    trial_divisor;
    logic [SQUARE_W:0]      difference;
    logic                   fits;
    logic [REMAINDER_W-1:0] next_remainder;

    // Bit 0 of the trial value passes unchanged because bit 0 of the divisor is zero.
    assign trial = load ? dividend[q][TRIAL_W+14:15] : {remainder, bits[15]};
    assign trial_divisor = load ? square : divisor_half;
    assign difference = trial[TRIAL_W-1:1] - {1'b0, trial_divisor};
    assign fits = !difference[SQUARE_W];
    assign next_remainder = fits ? {difference[SQUARE_W-1:0], trial[0]} : trial[REMAINDER_W-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder <= '0;
        bits <= '0;
        force_zero <= 1'b0;
        force_max <= 1'b0;
      end else if (load) begin
        remainder <= next_remainder;
        bits <= {dividend[q][14:0], fits};
        force_zero <= clamp_zero[q];
        force_max <= clamp_max[q];
      end else if (busy && count != '0) begin
        remainder <= next_remainder;
        bits <= {bits[14:0], fits};
      end
    end

    always_comb begin
      if (force_zero) begin
        result[q] = '0;
      end else if (force_max) begin
        result[q] = 16'hFFFF;
      end else begin
        result[q] = bits;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && load) begin
      assert (!busy || done)
        else $error("divider loaded while busy");
    end
  end
`endif

endmodule
