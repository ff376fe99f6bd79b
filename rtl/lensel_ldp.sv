// Lensel-LDP autocorrelation perfusion processor, top level.
module lensel_ldp
  import ldp_pkg::*;
(
  // CORE CLOCK AND SAMPLE STREAM (WEST)
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // RESULT STREAM (EAST)
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AHB-LITE SLAVE (NORTH)
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // TEST (SOUTH)
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CORE RESET
  logic core_rst_n;

  ldp_reset_sync u_core_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // BUS TO CORE HANDSHAKE
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;
  logic [3:0]  core_flags;

  ldp_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .core_rst_n (core_rst_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .core_ack   (core_ack),
    .core_err   (core_err),
    .core_rdata (core_rdata),
    .core_flags (core_flags)
  );

  // CORE REGISTERS
  logic                     cfg_enable;
  logic                     clear_req;
  logic [3:0]               cfg_shift;
  logic [15:0]              cfg_frame_blocks;
  logic [N_LAGS:0][15:0]    cfg_weight;
  logic                     clear_busy;
  logic                     line_error;
  logic                     result_drop;
  logic                     frame_sent;

  ldp_core_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .core_ack         (core_ack),
    .core_err         (core_err),
    .core_rdata       (core_rdata),
    .core_flags       (core_flags),
    .cfg_enable       (cfg_enable),
    .clear_req        (clear_req),
    .cfg_shift        (cfg_shift),
    .cfg_frame_blocks (cfg_frame_blocks),
    .cfg_weight       (cfg_weight),
    .clear_busy       (clear_busy),
    .line_error       (line_error),
    .result_drop      (result_drop),
    .frame_sent       (frame_sent)
  );

  // SAMPLE PIPELINE
  logic [N_SRAMS-1:0]             sram_mem_clk;
  logic [N_SRAMS-1:0]             sram_reg_clk;
  logic [N_SRAMS-1:0]             sram_wen;
  logic [N_SRAMS-1:0]             sram_ren;
  logic [N_SRAMS-1:0][9:0]        sram_addr;
  logic [N_SRAMS-1:0][63:0]       sram_din;
  logic [N_SRAMS-1:0][63:0]       sram_bm;
  logic [N_SRAMS-1:0][63:0]       sram_dout;
  logic                           upd_valid;
  logic                           upd_frame;
  logic [8:0]                     upd_pixel;
  logic [N_FIELDS-1:0][FIELD_W-1:0] upd_fields;

  ldp_core_pipe u_pipe (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .cfg_enable       (cfg_enable),
    .clear_req        (clear_req),
    .cfg_shift        (cfg_shift),
    .cfg_frame_blocks (cfg_frame_blocks),
    .clear_busy       (clear_busy),
    .line_error       (line_error),
    .sram_mem_clk     (sram_mem_clk),
    .sram_reg_clk     (sram_reg_clk),
    .sram_wen         (sram_wen),
    .sram_ren         (sram_ren),
    .sram_addr        (sram_addr),
    .sram_din         (sram_din),
    .sram_bm          (sram_bm),
    .sram_dout        (sram_dout),
    .upd_valid        (upd_valid),
    .upd_frame        (upd_frame),
    .upd_pixel        (upd_pixel),
    .upd_fields       (upd_fields)
  );

  // SRAMS
  ldp_sram u_buf0  (.mem_clk(sram_mem_clk[0]),  .clk(sram_reg_clk[0]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[0]),  .ren(sram_ren[0]),  .addr(sram_addr[0]),  .din(sram_din[0]),  .bm(sram_bm[0]),  .dout(sram_dout[0]));
  ldp_sram u_buf1  (.mem_clk(sram_mem_clk[1]),  .clk(sram_reg_clk[1]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[1]),  .ren(sram_ren[1]),  .addr(sram_addr[1]),  .din(sram_din[1]),  .bm(sram_bm[1]),  .dout(sram_dout[1]));
  ldp_sram u_hist0 (.mem_clk(sram_mem_clk[2]),  .clk(sram_reg_clk[2]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[2]),  .ren(sram_ren[2]),  .addr(sram_addr[2]),  .din(sram_din[2]),  .bm(sram_bm[2]),  .dout(sram_dout[2]));
  ldp_sram u_hist1 (.mem_clk(sram_mem_clk[3]),  .clk(sram_reg_clk[3]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[3]),  .ren(sram_ren[3]),  .addr(sram_addr[3]),  .din(sram_din[3]),  .bm(sram_bm[3]),  .dout(sram_dout[3]));
  ldp_sram u_hist2 (.mem_clk(sram_mem_clk[4]),  .clk(sram_reg_clk[4]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[4]),  .ren(sram_ren[4]),  .addr(sram_addr[4]),  .din(sram_din[4]),  .bm(sram_bm[4]),  .dout(sram_dout[4]));
  ldp_sram u_acc0  (.mem_clk(sram_mem_clk[5]),  .clk(sram_reg_clk[5]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[5]),  .ren(sram_ren[5]),  .addr(sram_addr[5]),  .din(sram_din[5]),  .bm(sram_bm[5]),  .dout(sram_dout[5]));
  ldp_sram u_acc1  (.mem_clk(sram_mem_clk[6]),  .clk(sram_reg_clk[6]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[6]),  .ren(sram_ren[6]),  .addr(sram_addr[6]),  .din(sram_din[6]),  .bm(sram_bm[6]),  .dout(sram_dout[6]));
  ldp_sram u_acc2  (.mem_clk(sram_mem_clk[7]),  .clk(sram_reg_clk[7]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[7]),  .ren(sram_ren[7]),  .addr(sram_addr[7]),  .din(sram_din[7]),  .bm(sram_bm[7]),  .dout(sram_dout[7]));
  ldp_sram u_acc3  (.mem_clk(sram_mem_clk[8]),  .clk(sram_reg_clk[8]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[8]),  .ren(sram_ren[8]),  .addr(sram_addr[8]),  .din(sram_din[8]),  .bm(sram_bm[8]),  .dout(sram_dout[8]));
  ldp_sram u_acc4  (.mem_clk(sram_mem_clk[9]),  .clk(sram_reg_clk[9]),  .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[9]),  .ren(sram_ren[9]),  .addr(sram_addr[9]),  .din(sram_din[9]),  .bm(sram_bm[9]),  .dout(sram_dout[9]));
  ldp_sram u_acc5  (.mem_clk(sram_mem_clk[10]), .clk(sram_reg_clk[10]), .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[10]), .ren(sram_ren[10]), .addr(sram_addr[10]), .din(sram_din[10]), .bm(sram_bm[10]), .dout(sram_dout[10]));
  ldp_sram u_acc6  (.mem_clk(sram_mem_clk[11]), .clk(sram_reg_clk[11]), .rst_n(core_rst_n), .test_mode(test_mode), .wen(sram_wen[11]), .ren(sram_ren[11]), .addr(sram_addr[11]), .din(sram_din[11]), .bm(sram_bm[11]), .dout(sram_dout[11]));

  // FLUX UNIT AND RESULT STREAM
  ldp_flux u_flux (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_frame     (upd_frame),
    .upd_pixel     (upd_pixel),
    .upd_fields    (upd_fields),
    .cfg_weight    (cfg_weight),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .result_drop   (result_drop),
    .frame_sent    (frame_sent)
  );

  // Scan chains are stitched in the layout; the outputs are placeholders until then.
  assign scan_out = '0;

endmodule
