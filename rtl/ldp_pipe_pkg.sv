// Field layout and link order of the sample pipeline.
package ldp_pipe_pkg;

  import ldp_pkg::*;

  localparam int SUM_W = 27;                      // lane sum
  localparam int ROW_FIELDS = 16;                 // fields in one accumulator row
  localparam int WIDE_FIELDS = 14;                // fields of a row in u_acc0..u_acc5
  localparam int WIDE_RAMS = 6;                   // u_acc0..u_acc5
  localparam int LINK_SLOTS = 4;                  // sums per link beat
  localparam int LINK_BEATS = 8;                  // link beats per pixel
  localparam int CURRENT_SHARE = 4;               // lanes on one copy of the current sample
  localparam int N_CURRENT = (N_FIELDS + CURRENT_SHARE - 1) / CURRENT_SHARE;
  localparam int HIST_SAMPLES = 16;               // samples in one history row

  // Offsets from a pixel's slot start, in cycles
  localparam int OFS_STAGE = 2;       // row 0 of buffer and history captured
  localparam int OFS_HIST_ROW0 = 3;   // history write data, row 0
  localparam int OFS_HIST_ROW1 = 4;   // history write data, row 1
  localparam int OFS_WINDOW = 9;      // window loaded
  localparam int OFS_FIRST = 10;      // first product enters the sums
  localparam int OFS_SERIAL = 18;     // sums final, serializer loaded
  localparam int OFS_LINK = 19;       // first link beat launched
  localparam int OFS_TOKEN = 20;      // pixel token enters the update line
  localparam int OFS_ACC_RD0 = 26;    // accumulator read, row 0
  localparam int OFS_ACC_RD1 = 27;
  localparam int OFS_E2 = 28;         // difference, row 0
  localparam int OFS_ACC_WR0 = 31;    // accumulator write, row 0
  localparam int OFS_ACC_WR1 = 32;
  localparam int OFS_LAST = 32;

  // Link order: wide fields of row 0, wide fields of row 1, then the u_acc6 fields.
  function automatic int link_field(input int position);
    if (position < WIDE_FIELDS) begin
      return position;
    end
    if (position < 2 * WIDE_FIELDS) begin
      return position + (ROW_FIELDS - WIDE_FIELDS);
    end
    if (position < 2 * WIDE_FIELDS + 2) begin
      return position - WIDE_FIELDS;
    end
    return position;
  endfunction

  function automatic int link_position(input int field_index);
    for (int position = 0; position < LINK_SLOTS * LINK_BEATS; position++) begin
      if (link_field(position) == field_index) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic bit field_used(input int field_index);
    return field_index < N_FIELDS;
  endfunction

  // Row slot (0..15) of strip position i, row r
  function automatic int row_field(input int position, input int row);
    return row * ROW_FIELDS + position;
  endfunction

  // Whether a row of accumulator SRAM ram (0..6) holds a used field
  function automatic bit acc_row_used(input int ram, input int row);
    bit used;
    used = 1'b0;
    if (ram < WIDE_RAMS) begin
      for (int position = 0; position < WIDE_FIELDS; position++) begin
        if (field_used(row_field(position, row)) &&
            FIELD_W * position < SRAM_DW * (ram + 1) &&
            FIELD_W * (position + 1) > SRAM_DW * ram) begin
          used = 1'b1;
        end
      end
    end else begin
      for (int position = WIDE_FIELDS; position < ROW_FIELDS; position++) begin
        if (field_used(row_field(position, row))) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // Whether serializer slot (beat, slot) ever carries a used field
  function automatic bit link_slot_used(input int beat, input int slot);
    bit used;
    used = 1'b0;
    for (int later = beat; later < LINK_BEATS; later++) begin
      if (field_used(link_field(LINK_SLOTS * later + slot))) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // Number of used positions of the narrow strip (u_acc6)
  localparam int NARROW_FIELDS = (N_FIELDS <= WIDE_FIELDS) ? 0 :
                                 (N_FIELDS >= ROW_FIELDS) ? 2 : N_FIELDS - WIDE_FIELDS;
  localparam int WIDE_USED = (N_FIELDS < WIDE_FIELDS) ? N_FIELDS : WIDE_FIELDS;
  localparam int NARROW_COUNT = (NARROW_FIELDS > 0) ? NARROW_FIELDS : 1;

endpackage
