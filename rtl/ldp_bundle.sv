// Update bundle to the flux unit: every field of a pixel, held for a slot.
module ldp_bundle
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [OFS_LAST:OFS_TOKEN]              line,
  input  logic                                   frame,       // with the link token
  input  logic [8:0]                             pixel,
  input  logic [WIDE_USED-1:0][FIELD_W-1:0]      wide_row0,
  input  logic [WIDE_USED-1:0][FIELD_W-1:0]      wide_row1,
  input  logic [NARROW_COUNT-1:0][FIELD_W-1:0]   narrow_row0, // from the lane strip
  input  logic [NARROW_COUNT-1:0][FIELD_W-1:0]   narrow_row1,

  output logic                                   upd_valid,
  output logic                                   upd_frame,
  output logic [8:0]                             upd_pixel,
  output logic [N_FIELDS-1:0][FIELD_W-1:0]       upd_fields
);

  // FRAME FLAG
  logic frame_update;
  logic frame_write;
  logic load;

  assign load = line[OFS_ACC_WR1-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_update <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      if (line[OFS_TOKEN]) begin
        frame_update <= frame;
      end
      if (line[OFS_E2]) begin
        frame_write <= frame_update;
      end
    end
  end

  // FIELDS
  // Row 0 is taken from the write data registers and row 1 from the adders,
  // both valid in the cycle of the row 0 write.
  logic [N_FIELDS-1:0][FIELD_W-1:0] gathered;

  for (genvar field = 0; field < N_FIELDS; field++) begin : g_field
    localparam int POSITION = field % ROW_FIELDS;
    localparam int ROW = field / ROW_FIELDS;

    if (POSITION < WIDE_FIELDS) begin : g_wide
      if (ROW == 0) begin : g_row0
        assign gathered[field] = wide_row0[POSITION];
      end else begin : g_row1
        assign gathered[field] = wide_row1[POSITION];
      end
    end else begin : g_narrow
      if (ROW == 0) begin : g_row0
        assign gathered[field] = narrow_row0[POSITION - WIDE_FIELDS];
      end else begin : g_row1
        assign gathered[field] = narrow_row1[POSITION - WIDE_FIELDS];
      end
    end
  end

  // Row 1 of a position beyond N_FIELDS arrives but is not part of the bundle.
  logic unused_rows;

  assign unused_rows = ^{narrow_row1, narrow_row0, wide_row1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_frame <= 1'b0;
      upd_pixel <= '0;
      upd_fields <= '0;
    end else begin
      upd_valid <= load;
      if (load) begin
        upd_frame <= frame_write;
        upd_pixel <= pixel;
        upd_fields <= gathered;
      end
    end
  end

endmodule
