// Shared sizes of the perfusion processor.
package ldp_pkg;

  localparam int N_LAGS = 30;                // lags 1..N_LAGS, legal 8 to 30
  localparam int N_FIELDS = N_LAGS + 2;      // mean, lag 0, lags 1..N_LAGS
  localparam int FIELD_W = 26;               // accumulator field, two fraction bits
  localparam int SAMPLE_W = 12;
  localparam int PIXELS = 512;
  localparam int LINES_PER_BLOCK = 8;
  localparam int SRAM_AW = 10;
  localparam int SRAM_DW = 64;
  localparam int N_SRAMS = 12;

  // SRAM index in the sram_* bundles
  localparam int SRAM_BUF0 = 0;
  localparam int SRAM_BUF1 = 1;
  localparam int SRAM_HIST0 = 2;
  localparam int SRAM_ACC0 = 5;

  localparam logic [15:0] BLOCK_CODE = 16'h1D50;

endpackage
