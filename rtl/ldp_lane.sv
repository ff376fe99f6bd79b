// One correlator lane: product of the current sample and a tap, summed over the block.
module ldp_lane
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 first_next,   // the block's first product is made
  input  logic                 taken_next,   // the link takes the block's sum next
  input  logic [SAMPLE_W-1:0]  current,
  input  logic [SAMPLE_W-1:0]  tap,
  output logic [FIELD_W-1:0]   half       // floor(S / 2)
);

  // The sum is kept in pieces, and the carry out of each piece enters the piece above one
  // cycle later. A cycle then holds the partial products, a tree of full adders and an add
  // of one piece, with no product register and no carry across the whole word. The carries
  // still pending at the end are added once, as the link takes the sum.
  localparam int PIECE = 6;
  localparam int PIECES = (SUM_W + PIECE - 1) / PIECE;
  localparam int OPERANDS = SAMPLE_W + 1;     // partial products and the sum
  localparam int LEVELS = tree_levels(OPERANDS);

  typedef logic [SUM_W-1:0] word_t;

  // Operands left after a number of levels of 3:2 compressors
  function automatic int level_count(input int level);
    int count;
    count = OPERANDS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int operands);
    int count;
    int levels;
    count = operands;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  logic               first;      // own copy, since the flag reaches every sum bit
  logic               taken;
  word_t              sum;        // block sum less the pending carries
  logic [PIECES-1:1]  pending;    // carry into each piece above the lowest

  // COMPRESSOR TREE
  word_t [LEVELS:0][OPERANDS-1:0] tree;

  always_comb begin
    tree = '0;
    for (int row = 0; row < SAMPLE_W; row++) begin
      tree[0][row] = tap[row] ? word_t'(current) << row : '0;
    end
    tree[0][SAMPLE_W] = first ? '0 : sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < level_count(level) / 3; group++) begin
        tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1] ^
                                     tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1]) |
                                          (tree[level][3 * group] & tree[level][3 * group + 2]) |
                                          (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int rest = 3 * (level_count(level) / 3); rest < level_count(level); rest++) begin
        tree[level + 1][rest - level_count(level) / 3] = tree[level][rest];
      end
    end
  end

  // PIECE ADDERS
  word_t             sum_next;
  logic [PIECES:1]   carry_next;
  logic              unused_top;

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    localparam int LOW = piece * PIECE;
    localparam int SIZE = (SUM_W - LOW < PIECE) ? SUM_W - LOW : PIECE;

    logic carry_in;

    if (piece == 0) begin : g_lowest
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = pending[piece] & ~first;
    end

    assign {carry_next[piece + 1], sum_next[LOW +: SIZE]} = (SIZE + 1)'(tree[LEVELS][0][LOW +: SIZE]) +
                                                            (SIZE + 1)'(tree[LEVELS][1][LOW +: SIZE]) +
                                                            (SIZE + 1)'(carry_in);
  end

  // The carry out of the top piece leaves the 27 bits, which hold every block sum.
  assign unused_top = carry_next[PIECES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      taken <= 1'b0;
      sum <= '0;
      pending <= '0;
    end else begin
      first <= first_next;
      taken <= taken_next;
      sum <= sum_next;
      pending <= carry_next[PIECES-1:1];
    end
  end

  // RESOLVED SUM
  // The pending carries enter the pieces above the lowest, so only those bits are added.
  // The adder's inputs stay at 0 until the link takes the sum, so that it does not follow
  // the sum in every cycle.
  localparam int UPPER_W = SUM_W - PIECE;

  logic [UPPER_W-1:0] pending_word;
  word_t              held_sum;
  logic [UPPER_W-1:0] held_pending;
  logic [UPPER_W-1:0] upper;
  logic               unused_low;

  always_comb begin
    pending_word = '0;
    for (int piece = 1; piece < PIECES; piece++) begin
      pending_word[(piece - 1) * PIECE] = pending[piece];
    end
  end

  assign held_sum = taken ? sum : '0;
  assign held_pending = taken ? pending_word : '0;

  ldp_carry_select #(
    .WIDTH (UPPER_W),
    .PIECE (PIECE)
  ) u_resolve (
    .a        (held_sum[SUM_W-1:PIECE]),
    .b        (held_pending),
    .carry_in (1'b0),
    .sum      (upper)
  );

  assign half = {upper, held_sum[PIECE-1:1]};
  assign unused_low = held_sum[0];

endmodule
