// Single-port 1024x64 SRAM with its read-data capture register.
module ldp_sram (
  input  logic        mem_clk,       // SRAM clock, early branch
  input  logic        clk,           // capture register clock
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  logic        men;
  logic [63:0] sram_dout;
  logic        read_issued;

  // The macro is held off in test mode so that scan shift cannot corrupt it.
  assign men = (wen | ren) & ~test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (mem_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ren & ~wen & ~test_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (read_issued) begin
      dout <= sram_dout;
    end
  end

`ifndef SYNTHESIS
  // A single port never serves a read and a write in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ren && wen)) else $error("ldp_sram: read and write in one cycle");
    end
  end
`endif

endmodule
