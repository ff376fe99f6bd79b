// Accumulator update of one field position: A' = A + ((S/2 - A) >>> SHIFT).
module ldp_update_slice
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
#(
  parameter bit HAS_ROW1 = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                load0,        // lane sum of row 0 arrives
  input  logic                load1,
  input  logic [FIELD_W-1:0]  half0_in,     // floor(S / 2)
  input  logic [FIELD_W-1:0]  half1_in,

  input  logic                row1_next,    // the difference stage works on row 1 next
  input  logic                diff_en,
  input  logic                add_en,
  input  logic                write_en,
  input  logic                sweep,
  input  logic [FIELD_W-1:0]  acc,          // field as read
  input  logic                shift_load,   // the pass takes SHIFT
  input  logic [3:0]          cfg_shift,

  output logic [FIELD_W-1:0]  updated,      // e3
  output logic [FIELD_W-1:0]  write_data    // e4, at the SRAM
);

  // SHIFT
  // Own copy, since each bit selects a whole level of the shifter.
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (shift_load) begin
      shift <= cfg_shift;
    end
  end

  // LANE SUMS
  logic [FIELD_W-1:0] half0;
  logic [FIELD_W-1:0] half1;
  logic [FIELD_W-1:0] half;
  logic               row1;         // own copy of the row select

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row1 <= 1'b0;
    end else begin
      row1 <= row1_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half0 <= '0;
    end else if (load0) begin
      half0 <= half0_in;
    end
  end

  if (HAS_ROW1) begin : g_row1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half1 <= '0;
      end else if (load1) begin
        half1 <= half1_in;
      end
    end
  end else begin : g_no_row1
    logic unused_row1;
    assign unused_row1 = load1 ^ (^half1_in);
    assign half1 = '0;
  end

  assign half = row1 ? half1 : half0;

  // DIFFERENCE (E2)
  // B - A as B + ~A + 1, in 27 bits.
  logic [SUM_W-1:0]        difference_next;
  logic signed [SUM_W-1:0] difference;
  logic [FIELD_W-1:0]      base;

  ldp_carry_select #(
    .WIDTH (SUM_W)
  ) u_subtract (
    .a        ({1'b0, half}),
    .b        ({1'b1, ~acc}),
    .carry_in (1'b1),
    .sum      (difference_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      base <= '0;
    end else if (diff_en) begin
      difference <= difference_next;
      base <= acc;
    end
  end

  // SHIFT AND ADD (E3)
  // The result lies between A and S/2, so the sum modulo 2^26 is exact.
  logic signed [SUM_W-1:0] step;
  logic [FIELD_W-1:0]      updated_next;
  logic                    unused_step;

  assign step = difference >>> shift;
  assign unused_step = step[SUM_W-1];

  ldp_carry_select #(
    .WIDTH (FIELD_W)
  ) u_add (
    .a        (base),
    .b        (step[FIELD_W-1:0]),
    .carry_in (1'b0),
    .sum      (updated_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated <= '0;
    end else if (add_en) begin
      updated <= updated_next;
    end
  end

  // WRITE DATA (E4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (sweep) begin
      write_data <= '0;
    end else if (write_en) begin
      write_data <= updated;
    end
  end

endmodule
