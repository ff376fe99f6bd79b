// Mean lane: sum of the block's samples.
module ldp_mean_lane
  import ldp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 first_next,
  input  logic [SAMPLE_W-1:0]  current,
  output logic [SAMPLE_W+1:0]  half
);

  logic                first;
  logic [SAMPLE_W+2:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= first_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= (SAMPLE_W + 3)'(current);
    end else begin
      sum <= sum + (SAMPLE_W + 3)'(current);
    end
  end

  assign half = sum[SAMPLE_W+2:1];

endmodule
