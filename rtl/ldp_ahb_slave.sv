// AHB-Lite register slave with the bus-side registers and the request path to the core.
module ldp_ahb_slave
  import ldp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  // AHB-LITE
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

  // CORE HANDSHAKE
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata,
  input  logic [3:0]  core_flags
);

  // hburst, hprot and hmastlock do not change the response. test_mode needs no
  // handling here because hresetn reaches every flop directly.
  logic unused_inputs;
  assign unused_inputs = ^{hburst, hprot, hmastlock, test_mode, htrans[0]};

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_SHIFT = 10'h004;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h006;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h007;
  localparam logic [9:0] WORD_WEIGHT = 10'h040;
  localparam logic [9:0] WORD_WEIGHT_LAST = WORD_WEIGHT + 10'(N_LAGS);

  // Register interface revision 2 (bus error reporting).
  localparam logic [31:0] ID_VALUE = {BLOCK_CODE, 8'h02, 8'(N_LAGS)};

  // CROSSINGS INTO HCLK
  logic       core_seen;        // core_rst_n high after the synchronizer
  logic       core_live;        // core_seen one cycle later
  logic       ack_seen;
  logic [3:0] flags_seen;

  // A core reset of at least 80 ns holds core_rst_n low across four hclk
  // edges, so core_seen is low for at least two cycles. One is enough to set
  // CORE_RESET, to end a pending access and to drop bus_req.
  ldp_sync u_core_rst_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_seen)
  );

  // hresetn drops bus_req at once. The core lowers core_ack at most five clk
  // edges later (45 ns: two synchronizer stages, the capture and serve cycles
  // of a request it had just seen, and the acknowledge falling), and the
  // crossing adds at most 9 ns. The acknowledge is therefore low before an
  // 80 ns bus reset ends, so reset value 0 never hides a stale acknowledge.
  ldp_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ack),
    .q     (ack_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_flag_sync
    ldp_sync u_flag_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (core_flags[i]),
      .q     (flags_seen[i])
    );
  end

  // CORE STATE AS SEEN FROM THE BUS
  // core_seen is not valid for two cycles after hresetn releases, so the core
  // counts as down only once settle[1] is set, and a core access waits until
  // then. The core counts as up after two cycles of core_seen high, so bus_req
  // rises no earlier than 60 ns after core_rst_n. The core's request
  // synchronizer needs three clk edges (27 ns) to see bus_req low after its
  // reset, which keeps a stale level from passing for a new request.
  logic [1:0] settle;
  logic       core_down;
  logic       core_up;
  logic       core_entry;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'b00;
      core_live <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      core_live <= core_seen;
    end
  end

  assign core_down = settle[1] && !core_seen;
  assign core_up = core_live && core_seen;
  assign core_entry = core_live && !core_seen;

  // ADDRESS PHASE DECODE
  logic [9:0] word;
  logic       transfer;
  logic       hit_id;
  logic       hit_irq_enable;
  logic       hit_status;
  logic       hit_core;
  logic       read_only_write;
  logic       legal;

  assign word = haddr[11:2];
  assign hit_id = word == WORD_ID;
  assign hit_irq_enable = word == WORD_IRQ_ENABLE;
  assign hit_status = word == WORD_STATUS;
  assign hit_core = word == WORD_CTRL
                 || (word >= WORD_SHIFT && word <= WORD_DROP_COUNT)
                 || (word >= WORD_WEIGHT && word <= WORD_WEIGHT_LAST);
  // A write to ID, FRAME_COUNT or DROP_COUNT is an error of the address phase, like a bad
  // size or address, so it never reaches the core and needs no settled core state.
  assign read_only_write = hwrite
                        && (hit_id || word == WORD_FRAME_COUNT || word == WORD_DROP_COUNT);
  assign legal = hsize == 3'b010
              && haddr[1:0] == 2'b00
              && (hit_id || hit_irq_enable || hit_status || hit_core)
              && !read_only_write;

  // DATA PHASE CONTROL
  typedef enum logic [1:0] {
    BUS_IDLE,             // no data phase, or its last cycle
    BUS_WAIT,             // core access waiting to raise bus_req
    BUS_REQUEST,          // bus_req high, waiting for the acknowledge
    BUS_ERROR             // first cycle of an ERROR response
  } bus_state_t;

  typedef enum logic [1:0] {
    READ_ID,
    READ_IRQ_ENABLE,
    READ_STATUS,          // bus-side STATUS while the core is in reset
    READ_CORE
  } read_select_t;

  bus_state_t   state;
  bus_state_t   state_next;
  read_select_t read_select;
  read_select_t read_select_next;
  logic         ready_next;
  logic         resp_next;
  logic         response;        // data phase that ends OKAY in this cycle
  logic         response_next;
  logic         data_write;
  logic         data_status;
  logic [9:0]   data_word;
  logic         launch;
  logic         take;
  logic         request_next;

  assign transfer = hsel && htrans[1] && hready && hreadyout;

  always_comb begin
    state_next = state;
    read_select_next = read_select;
    ready_next = 1'b1;
    resp_next = 1'b0;
    response_next = 1'b0;
    request_next = bus_req;
    launch = 1'b0;
    take = 1'b0;

    unique case (state)
      BUS_IDLE: begin
        if (transfer) begin
          if (!legal || (hit_core && core_down)) begin
            state_next = BUS_ERROR;
            ready_next = 1'b0;
            resp_next = 1'b1;
          end else if (hit_id) begin
            read_select_next = READ_ID;
            response_next = 1'b1;
          end else if (hit_irq_enable) begin
            read_select_next = READ_IRQ_ENABLE;
            response_next = 1'b1;
          end else if (hit_status && core_down) begin
            read_select_next = READ_STATUS;
            response_next = 1'b1;
          end else begin
            state_next = BUS_WAIT;
            ready_next = 1'b0;
          end
        end
      end

      BUS_WAIT: begin
        ready_next = 1'b0;
        if (core_down) begin
          if (data_status) begin
            state_next = BUS_IDLE;
            read_select_next = READ_STATUS;
            ready_next = 1'b1;
            response_next = 1'b1;
          end else begin
            state_next = BUS_ERROR;
            resp_next = 1'b1;
          end
        end else if (core_up && !ack_seen) begin
          state_next = BUS_REQUEST;
          request_next = 1'b1;
          launch = 1'b1;
        end
      end

      BUS_REQUEST: begin
        ready_next = 1'b0;
        if (!core_seen) begin
          state_next = BUS_ERROR;
          resp_next = 1'b1;
          request_next = 1'b0;
        end else if (ack_seen) begin
          request_next = 1'b0;
          take = 1'b1;
          if (core_err) begin
            state_next = BUS_ERROR;
            resp_next = 1'b1;
          end else begin
            state_next = BUS_IDLE;
            read_select_next = READ_CORE;
            ready_next = 1'b1;
            response_next = 1'b1;
          end
        end
      end

      BUS_ERROR: begin
        state_next = BUS_IDLE;
        resp_next = 1'b1;
      end

      default: begin
        state_next = BUS_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= BUS_IDLE;
      read_select <= READ_ID;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      response <= 1'b0;
      bus_req <= 1'b0;
      data_write <= 1'b0;
      data_status <= 1'b0;
      data_word <= '0;
    end else begin
      state <= state_next;
      read_select <= read_select_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
      response <= response_next;
      bus_req <= request_next;
      if (transfer) begin
        data_write <= hwrite;
        data_status <= hit_status;
        data_word <= word;
      end
    end
  end

  // HANDSHAKE HOLDING REGISTERS
  // No reset, so that a bus reset cannot change a value that the core may be
  // sampling. They load only while bus_req and the acknowledge are both low.
  always_ff @(posedge hclk) begin
    if (launch) begin
      bus_write <= data_write;
      bus_addr <= data_word;
    end
    if (launch && data_write) begin
      bus_wdata <= hwdata;
    end
  end

  // BUS-SIDE REGISTERS
  logic [5:0]  irq_enable;
  logic        core_reset;
  logic        bus_error;
  logic [31:0] read_data;
  logic        commit;

  assign commit = response && data_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= '0;
      core_reset <= 1'b1;
      bus_error <= 1'b0;
      read_data <= '0;
      irq <= 1'b0;
    end else begin
      if (commit && read_select == READ_IRQ_ENABLE) begin
        irq_enable <= hwdata[5:0];
      end

      // Every ERROR response starts with resp_next high and ready_next low, whatever its
      // cause, so BUS_ERROR sets at the edge that starts it. A set wins over a clear.
      if (resp_next && !ready_next) begin
        bus_error <= 1'b1;
      end else if (commit && data_status && hwdata[5]) begin
        bus_error <= 1'b0;
      end

      // Entry into core reset wins over a clear in the same cycle.
      if (core_entry) begin
        core_reset <= 1'b1;
      end else if (commit && data_status && hwdata[4]) begin
        core_reset <= 1'b0;
      end

      // core_rdata is a holding register, stable while the acknowledge is seen.
      if (take) begin
        read_data <= core_rdata | {26'b0, data_status && bus_error, data_status && core_reset, 4'b0000};
      end

      irq <= |({bus_error, core_reset, flags_seen} & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    unique case (read_select)
      READ_ID:         hrdata = ID_VALUE;
      READ_IRQ_ENABLE: hrdata = {26'b0, irq_enable};
      READ_STATUS:     hrdata = {26'b0, bus_error, core_reset, 4'b0000};
      default:         hrdata = read_data;
    endcase
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  launch_from_idle: assert property (@(posedge hclk) disable iff (!hresetn)
    launch |-> !bus_req && !ack_seen);

  error_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout |=> hresp && hreadyout);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
