// Link of the lane sums from the lane strip to the update strip.
module ldp_link
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                                 lane_clk,
  input  logic                                 update_clk,
  input  logic                                 rst_n,

  // lane strip
  input  logic                                 load,          // sums final
  input  logic [N_FIELDS-1:0][FIELD_W-1:0]     field_half,
  input  logic                                 token,         // pixel at the link
  input  logic                                 frame,
  input  logic                                 sweep,
  output logic [LINK_SLOTS-1:0][FIELD_W-1:0]   launch,        // beat in flight

  // update strip
  output logic [LINK_SLOTS-1:0][FIELD_W-1:0]   arrive,
  output logic [OFS_LAST:OFS_TOKEN]            arrive_line,   // pixel offsets 20..32
  output logic                                 arrive_frame,
  output logic                                 arrive_sweep,
  output logic [9:0]                           sweep_addr
);

  // SERIALIZER
  // Beat 0 is the launch register. A pixel's sums load in parallel and leave
  // one beat a cycle, so beat b crosses in the (b + 1)th cycle after the load.
  logic [FIELD_W-1:0] beat_q [LINK_BEATS][LINK_SLOTS];

  for (genvar beat = 0; beat < LINK_BEATS; beat++) begin : g_beat
    for (genvar slot = 0; slot < LINK_SLOTS; slot++) begin : g_slot
      localparam int FIELD = link_field(LINK_SLOTS * beat + slot);

      if (link_slot_used(beat, slot)) begin : g_used
        logic [FIELD_W-1:0] loaded;
        logic [FIELD_W-1:0] shifted;

        if (field_used(FIELD)) begin : g_load
          assign loaded = field_half[FIELD];
        end else begin : g_empty
          assign loaded = '0;
        end

        if (beat + 1 < LINK_BEATS && link_slot_used(beat + 1, slot)) begin : g_next
          assign shifted = beat_q[beat + 1][slot];
        end else begin : g_end
          assign shifted = '0;
        end

        always_ff @(posedge lane_clk or negedge rst_n) begin
          if (!rst_n) begin
            beat_q[beat][slot] <= '0;
          end else if (load) begin
            beat_q[beat][slot] <= loaded;
          end else begin
            beat_q[beat][slot] <= shifted;
          end
        end
      end else begin : g_unused
        assign beat_q[beat][slot] = '0;
      end
    end
  end

  for (genvar slot = 0; slot < LINK_SLOTS; slot++) begin : g_launch
    assign launch[slot] = beat_q[0][slot];
  end

  // CAPTURE
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
      arrive_line <= '0;
      arrive_frame <= 1'b0;
      arrive_sweep <= 1'b0;
    end else begin
      arrive <= launch;
      arrive_line <= {arrive_line[OFS_LAST-1:OFS_TOKEN], token};
      arrive_frame <= frame;
      arrive_sweep <= sweep;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
    end else if (arrive_sweep) begin
      sweep_addr <= sweep_addr + 10'd1;
    end
  end

endmodule
