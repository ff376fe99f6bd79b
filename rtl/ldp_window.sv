// Sample window of one pixel and the history write data.
module ldp_window
  import ldp_pkg::*;
  import ldp_pipe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 stage_load,    // offset 2
  input  logic                                 hist_load0,    // offset 3
  input  logic                                 hist_load1,    // offset 4
  input  logic                                 window_load,   // offset 9
  input  logic                                 sweep,
  input  logic                                 pass_buffer,

  input  logic [1:0][63:0]                     buf_dout,
  input  logic [2:0][63:0]                     hist_dout,
  output logic [2:0][63:0]                     hist_din,

  output logic [N_CURRENT-1:0][SAMPLE_W-1:0]   current,
  output logic [N_LAGS:0][SAMPLE_W-1:0]        tap
);

  typedef logic [SAMPLE_W-1:0] sample_t;

  // BUFFER AND HISTORY UNPACKING
  logic                            window_buffer;
  logic [63:0]                     buf_word;
  logic [63:0]                     new_word;
  sample_t [3:0]                   buf_lane;
  sample_t [3:0]                   new_lane;       // lines 4..7, read row 1
  sample_t [HIST_SAMPLES:1]        hist_sample;    // history row as read
  logic [3:0][3:0]                 unused_lane;
  logic [191:0]                    hist_row;

  assign buf_word = pass_buffer ? buf_dout[1] : buf_dout[0];
  assign new_word = window_buffer ? buf_dout[1] : buf_dout[0];
  assign hist_row = hist_dout;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign buf_lane[lane] = buf_word[16 * lane +: SAMPLE_W];
    assign new_lane[lane] = new_word[16 * lane +: SAMPLE_W];
    assign unused_lane[lane] = buf_word[16 * lane + SAMPLE_W +: 4] ^ new_word[16 * lane + SAMPLE_W +: 4];
  end

  for (genvar m = 1; m <= HIST_SAMPLES; m++) begin : g_hist_sample
    assign hist_sample[m] = hist_row[SAMPLE_W * (m - 1) +: SAMPLE_W];
  end

  // ROW 0 STAGE
  sample_t [3:0]              new_early;       // lines 0..3
  sample_t [HIST_SAMPLES:1]   old_early;       // history samples 1..16

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_buffer <= 1'b0;
      new_early <= '0;
      old_early <= '0;
    end else if (stage_load) begin
      window_buffer <= pass_buffer;
      new_early <= buf_lane;
      old_early <= hist_sample;
    end
  end

  // HISTORY WRITE DATA
  // Row 0 takes the block's samples newest first and the eight newest older
  // ones, row 1 the older samples 9 to 24.
  sample_t [HIST_SAMPLES:1] hist_next;

  always_comb begin
    for (int m = 1; m <= HIST_SAMPLES; m++) begin
      if (hist_load0) begin
        if (m <= 4) begin
          hist_next[m] = new_lane[4 - m];
        end else if (m <= 8) begin
          hist_next[m] = new_early[8 - m];
        end else begin
          hist_next[m] = old_early[m - 8];
        end
      end else begin
        if (m <= 8) begin
          hist_next[m] = old_early[m + 8];
        end else begin
          hist_next[m] = hist_sample[m - 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_din <= '0;
    end else if (sweep) begin
      hist_din <= '0;
    end else if (hist_load0 | hist_load1) begin
      hist_din <= hist_next;
    end
  end

  // WINDOW
  // current holds x_t in every copy, tap[k] holds x_(t-k), and ahead holds the
  // block samples still to come. The load takes row 1 of buffer and history straight
  // from the capture registers, which hold it until the next pixel's row 0 replaces it
  // at the end of offset 9, so the load cannot move later.
  sample_t [6:0] ahead;
  sample_t       first_sample;

  assign first_sample = new_early[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (window_load) begin
      ahead <= {new_lane, new_early[3:1]};
    end else begin
      ahead <= {ahead[6], ahead[6:1]};
    end
  end

  sample_t [N_LAGS:1] older;
  sample_t [N_LAGS:1] taps_q;

  for (genvar k = 1; k <= N_LAGS; k++) begin : g_older
    if (k <= HIST_SAMPLES) begin : g_row0
      assign older[k] = old_early[k];
    end else begin : g_row1
      assign older[k] = hist_sample[k - HIST_SAMPLES];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      taps_q <= '0;
    end else if (window_load) begin
      current <= {N_CURRENT{first_sample}};
      taps_q <= older;
    end else begin
      current <= {N_CURRENT{ahead[0]}};
      taps_q <= {taps_q[N_LAGS-1:1], current[0]};
    end
  end

  assign tap = {taps_q, current[0]};

endmodule
