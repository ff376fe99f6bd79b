// Core-domain configuration, counters and status flags behind the bus handshake.
module ldp_core_regs
  import ldp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BUS HANDSHAKE
  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [9:0]            bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  core_ack,
  output logic                  core_err,
  output logic [31:0]           core_rdata,
  output logic [3:0]            core_flags,

  // CONFIGURATION
  output logic                  cfg_enable,
  output logic                  clear_req,
  output logic [3:0]            cfg_shift,
  output logic [15:0]           cfg_frame_blocks,
  output logic [N_LAGS:0][15:0] cfg_weight,

  // EVENTS
  input  logic                  clear_busy,
  input  logic                  line_error,
  input  logic                  result_drop,
  input  logic                  frame_sent
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SHIFT = 10'h004;
  localparam logic [9:0] WORD_FRAME_BLOCKS = 10'h005;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h006;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h007;
  localparam logic [3:0] WORD_WEIGHT_PAGE = 4'h1;     // 0x040 to 0x07F

  // REQUEST RECEIVER
  // The synchronizer resets to 1 and a request is taken only once armed is
  // set, that is after bus_req was seen low. A bus_req left high from before
  // a core reset is therefore never taken for a new request.
  // A bus reset drops bus_req, and the request is either taken within three
  // clk edges (27 ns) or not at all. The holding registers stay still for
  // longer than that, because the bus side raises no new request within the
  // 80 ns reset and the two cycles after it.
  logic        request;
  logic        armed;
  logic        accept;
  logic        serve;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [15:0] access_wdata;     // no register field is wider
  logic        unused_wdata;

  assign unused_wdata = ^bus_wdata[31:16];

  ldp_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_req),
    .q     (request)
  );

  assign accept = armed && request && !core_ack && !serve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      serve <= 1'b0;
      core_ack <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end

      serve <= accept;

      // The request is captured one cycle before it is served, which keeps
      // the decode off the crossing path.
      if (accept) begin
        access_write <= bus_write;
        access_addr <= bus_addr;
      end
      if (accept && bus_write) begin
        access_wdata <= bus_wdata[15:0];
      end

      if (serve) begin
        core_ack <= 1'b1;
      end else if (!request) begin
        core_ack <= 1'b0;
      end
    end
  end

  // DECODE
  logic                 hit_ctrl;
  logic                 hit_status;
  logic                 hit_shift;
  logic                 hit_frame_blocks;
  logic                 hit_frame_count;
  logic                 hit_drop_count;
  logic [N_LAGS:0]      hit_weight;
  logic                 mapped;
  logic                 write_strobe;

  assign hit_ctrl = access_addr == WORD_CTRL;
  assign hit_status = access_addr == WORD_STATUS;
  assign hit_shift = access_addr == WORD_SHIFT;
  assign hit_frame_blocks = access_addr == WORD_FRAME_BLOCKS;
  assign hit_frame_count = access_addr == WORD_FRAME_COUNT;
  assign hit_drop_count = access_addr == WORD_DROP_COUNT;

  for (genvar k = 0; k <= N_LAGS; k++) begin : g_weight_hit
    assign hit_weight[k] = access_addr[9:6] == WORD_WEIGHT_PAGE && access_addr[5:0] == 6'(k);
  end

  assign mapped = hit_ctrl || hit_status || hit_shift || hit_frame_blocks
               || hit_frame_count || hit_drop_count || |hit_weight;
  assign write_strobe = serve && access_write;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      clear_req <= 1'b0;
      cfg_shift <= '0;
      cfg_frame_blocks <= '0;
    end else begin
      clear_req <= write_strobe && hit_ctrl && access_wdata[1];
      if (write_strobe && hit_ctrl) begin
        cfg_enable <= access_wdata[0];
      end
      if (write_strobe && hit_shift) begin
        cfg_shift <= access_wdata[3:0];
      end
      if (write_strobe && hit_frame_blocks) begin
        cfg_frame_blocks <= access_wdata[15:0];
      end
    end
  end

  for (genvar k = 0; k <= N_LAGS; k++) begin : g_weight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_weight[k] <= '0;
      end else if (write_strobe && hit_weight[k]) begin
        cfg_weight[k] <= access_wdata[15:0];
      end
    end
  end

  // COUNTERS
  logic [31:0] frame_count;
  logic [31:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      drop_count <= '0;
    end else begin
      if (frame_sent) begin
        frame_count <= frame_count + 32'd1;
      end
      if (result_drop && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // STATUS FLAGS
  // CLEAR_BUSY is registered here so that every flag leaves the domain from a flop.
  logic clear_busy_flag;
  logic line_error_flag;
  logic result_drop_flag;
  logic frame_done_flag;
  logic status_clear;

  assign status_clear = write_strobe && hit_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_flag <= 1'b0;
      line_error_flag <= 1'b0;
      result_drop_flag <= 1'b0;
      frame_done_flag <= 1'b0;
    end else begin
      clear_busy_flag <= clear_busy;

      // a set and a clear in the same cycle leave the flag set
      if (line_error) begin
        line_error_flag <= 1'b1;
      end else if (status_clear && access_wdata[1]) begin
        line_error_flag <= 1'b0;
      end

      if (result_drop) begin
        result_drop_flag <= 1'b1;
      end else if (status_clear && access_wdata[2]) begin
        result_drop_flag <= 1'b0;
      end

      if (frame_sent) begin
        frame_done_flag <= 1'b1;
      end else if (status_clear && access_wdata[3]) begin
        frame_done_flag <= 1'b0;
      end
    end
  end

  assign core_flags = {frame_done_flag, result_drop_flag, line_error_flag, clear_busy_flag};

  // READ MUX
  logic [15:0] weight_read;
  logic [31:0] read_value;

  always_comb begin
    weight_read = '0;
    for (int k = 0; k <= N_LAGS; k++) begin
      weight_read = weight_read | ({16{hit_weight[k]}} & cfg_weight[k]);
    end
  end

  always_comb begin
    read_value = {16'b0, weight_read};
    if (hit_ctrl) read_value = {31'b0, cfg_enable};
    if (hit_status) read_value = {28'b0, core_flags};
    if (hit_shift) read_value = {28'b0, cfg_shift};
    if (hit_frame_blocks) read_value = {16'b0, cfg_frame_blocks};
    if (hit_frame_count) read_value = frame_count;
    if (hit_drop_count) read_value = drop_count;
  end

  // RETURN HOLDING REGISTERS
  // No reset: the bus side samples them while it sees the acknowledge, and
  // a core reset must not change them under it.
  always_ff @(posedge clk) begin
    if (serve) begin
      core_err <= !mapped;
    end
    if (serve && !access_write) begin
      core_rdata <= read_value;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  serve_once: assert property (@(posedge clk) disable iff (!rst_n)
    serve |-> !core_ack);

  ack_needs_arm: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(core_ack) |-> armed);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
