// Carry-select adder of short pieces, for sums that must settle well inside one cycle.
module ldp_carry_select #(
  parameter int WIDTH = 27,
  parameter int PIECE = 9
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  input  logic              carry_in,
  output logic [WIDTH-1:0]  sum         // modulo 2^WIDTH
);

  localparam int PIECES = (WIDTH + PIECE - 1) / PIECE;

  // Every piece above the first is summed for both carries in, and the carry out of the piece
  // below picks one. The piece sums are kept as wires: where the clock leaves room on its
  // estimate, synthesis otherwise folds the pieces back into one ripple chain, which then
  // misses the clock once the layout has added its scan flops and wires.
  logic [PIECES-1:0] carry;   // into each piece

  assign carry[0] = carry_in;

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    localparam int LOW = piece * PIECE;
    localparam int SIZE = (WIDTH - LOW < PIECE) ? WIDTH - LOW : PIECE;
    localparam bit TOP = piece == PIECES - 1;
    localparam int OUT = TOP ? SIZE : SIZE + 1;   // the top piece has no carry out

    logic [OUT-1:0] chosen;

    if (piece == 0) begin : g_first
      (* keep *) logic [OUT-1:0] total;

      assign total = OUT'(a[LOW +: SIZE]) + OUT'(b[LOW +: SIZE]) + OUT'(carry[piece]);
      assign chosen = total;
    end else begin : g_select
      (* keep *) logic [OUT-1:0] plain;
      (* keep *) logic [OUT-1:0] raised;

      assign plain = OUT'(a[LOW +: SIZE]) + OUT'(b[LOW +: SIZE]);
      assign raised = OUT'(a[LOW +: SIZE]) + OUT'(b[LOW +: SIZE]) + OUT'(1);
      assign chosen = carry[piece] ? raised : plain;
    end

    assign sum[LOW +: SIZE] = chosen[SIZE-1:0];

    if (!TOP) begin : g_carry
      assign carry[piece + 1] = chosen[SIZE];
    end
  end

endmodule
