// Accumulator update of one strip: slices, accumulator requests and write data.
module ldp_update
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
#(
  parameter int FIRST = 0,          // first field position of the strip
  parameter int COUNT = 14,         // used field positions
  parameter int RAMS = 6,           // accumulator SRAMs of the strip
  parameter int RAM_BASE = 0,       // index of the first one among u_acc0..u_acc6
  parameter int ARRIVE = OFS_TOKEN  // offset at which link beat 0 is at half_in
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [OFS_LAST:OFS_TOKEN]           line,
  input  logic                                sweep,       // load a sweep write
  input  logic [9:0]                          sweep_addr,
  input  logic [3:0]                          cfg_shift,
  input  logic [LINK_SLOTS-1:0][FIELD_W-1:0]  half_in,

  input  logic [RAMS-1:0][SRAM_DW-1:0]        acc_dout,
  output logic [RAMS-1:0]                     acc_ren,
  output logic [RAMS-1:0]                     acc_wen,
  output logic [RAMS-1:0][9:0]                acc_addr,
  output logic [RAMS-1:0][SRAM_DW-1:0]        acc_din,

  output logic [COUNT-1:0][FIELD_W-1:0]       row0_field,  // row 0 at the SRAM, offset 31
  output logic [COUNT-1:0][FIELD_W-1:0]       row1_field,  // row 1 from the adder, offset 31
  output logic [8:0]                          pixel
);

  localparam int ROW_BITS = RAMS * SRAM_DW;
  localparam int USED_BITS = COUNT * FIELD_W;

  // PIXEL AND SHIFT
  logic shift_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else if (line[OFS_ACC_WR1-1]) begin
      pixel <= pixel + 9'd1;
    end
  end

  // SHIFT is taken at the pass's first accumulator read and holds to its last write.
  assign shift_load = line[OFS_ACC_RD0] && pixel == '0;

  // SLICES
  logic [ROW_BITS-1:0]  row_read;
  logic [ROW_BITS-1:0]  row_write;
  logic                 row1_next;
  logic                 diff_en;
  logic                 add_en;
  logic                 write_en;

  assign row_read = acc_dout;
  assign row1_next = line[OFS_E2];
  assign diff_en = line[OFS_E2] | line[OFS_E2+1];
  assign add_en = line[OFS_E2+1] | line[OFS_E2+2];
  assign write_en = line[OFS_ACC_WR0-1] | line[OFS_ACC_WR1-1];

  for (genvar index = 0; index < COUNT; index++) begin : g_slice
    localparam int FIELD0 = FIRST + index;
    localparam int FIELD1 = ROW_FIELDS + FIRST + index;
    localparam int LINK0 = link_position(FIELD0);
    localparam int LINK1 = link_position(FIELD1);
    localparam bit HAS_ROW1 = field_used(FIELD1);

    ldp_update_slice #(
      .HAS_ROW1 (HAS_ROW1)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .load0      (line[ARRIVE + LINK0 / LINK_SLOTS]),
      .load1      (line[ARRIVE + LINK1 / LINK_SLOTS]),
      .half0_in   (half_in[LINK0 % LINK_SLOTS]),
      .half1_in   (half_in[LINK1 % LINK_SLOTS]),
      .row1_next  (row1_next),
      .diff_en    (diff_en),
      .add_en     (add_en),
      .write_en   (write_en),
      .sweep      (sweep),
      .acc        (row_read[FIELD_W * index +: FIELD_W]),
      .shift_load (shift_load),
      .cfg_shift  (cfg_shift),
      .updated    (row1_field[index]),
      .write_data (row0_field[index])
    );
  end

  assign row_write = ROW_BITS'(row0_field);
  assign acc_din = row_write;

  // ACCUMULATOR REQUESTS
  // Rows are read at offsets 26 and 27 and written at 31 and 32. A row that
  // holds no used field of an SRAM is left alone.
  logic       request_change;
  logic [9:0] request_addr;

  assign request_change = sweep | line[OFS_ACC_RD0-1] | line[OFS_ACC_RD1-1] |
                          line[OFS_ACC_WR0-1] | line[OFS_ACC_WR1-1] | (|acc_ren) | (|acc_wen);
  assign request_addr = sweep ? sweep_addr : {pixel, line[OFS_ACC_RD1-1] | line[OFS_ACC_WR1-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ren <= '0;
      acc_wen <= '0;
      acc_addr <= '0;
    end else if (request_change) begin
      for (int ram = 0; ram < RAMS; ram++) begin
        acc_ren[ram] <= (line[OFS_ACC_RD0-1] & acc_row_used(RAM_BASE + ram, 0)) |
                        (line[OFS_ACC_RD1-1] & acc_row_used(RAM_BASE + ram, 1));
        acc_wen[ram] <= sweep |
                        (line[OFS_ACC_WR0-1] & acc_row_used(RAM_BASE + ram, 0)) |
                        (line[OFS_ACC_WR1-1] & acc_row_used(RAM_BASE + ram, 1));
        acc_addr[ram] <= request_addr;
      end
    end
  end

  // Bits above the used fields are read but never needed.
  if (USED_BITS < ROW_BITS) begin : g_spare
    logic [ROW_BITS-USED_BITS-1:0] unused_spare;
    assign unused_spare = row_read[ROW_BITS-1:USED_BITS];
  end

endmodule
