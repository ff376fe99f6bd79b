// One correlator lane: product of the current sample and a tap, summed over the block.
module ldp_lane
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 first_next,   // the block's first product is made
  input  logic [SAMPLE_W-1:0]  current,
  input  logic [SAMPLE_W-1:0]  tap,
  output logic [FIELD_W-1:0]   half       // floor(S / 2)
);

  logic [2*SAMPLE_W-1:0] product;
  logic [SUM_W-1:0]      sum;
  logic                  first;       // own copy, since the flag reaches every sum bit

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      first <= 1'b0;
    end else begin
      product <= current * tap;
      first <= first_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= SUM_W'(product);
    end else begin
      sum <= sum + SUM_W'(product);
    end
  end

  assign half = sum[SUM_W-1:1];

endmodule
