--- a/tb/ldp_tb_pkg.sv
+++ b/tb/ldp_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_DROP_COUNT   = 12'h01C;
   localparam logic [11:0] REG_WEIGHT       = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h1D50, 8'h01, 8'(N_LAGS)};
+  localparam logic [31:0] ID_VALUE = {16'h1D50, 8'h02, 8'(N_LAGS)};
 
   // STATUS bits
   localparam int ST_CLEAR_BUSY  = 0;
@@ -25,6 +25,8 @@
   localparam int ST_RESULT_DROP = 2;
   localparam int ST_FRAME_DONE  = 3;
   localparam int ST_CORE_RESET  = 4;
+  localparam int ST_BUS_ERROR   = 5;
+  localparam int STATUS_BITS    = 6;
 
   function automatic bit reg_mapped(logic [11:0] address);
     if (address[1:0] != 2'b00) return 0;
@@ -38,6 +40,11 @@
     return address == REG_ID || address == REG_IRQ_ENABLE;
   endfunction
 
+  // A write to these gets ERROR on the bus side, with no wait.
+  function automatic bit reg_read_only(logic [11:0] address);
+    return address == REG_ID || address == REG_FRAME_COUNT || address == REG_DROP_COUNT;
+  endfunction
+
   // PSEUDO-RANDOM NUMBERS
   // Own generator, so that a seed gives the same traffic in every simulator.
   class ldp_random;
@@ -250,6 +257,7 @@
     realtime t_address;
     realtime t_data;
     realtime t_end;
+    realtime t_error;        // hclk edge that started the ERROR response
     bit core_reset_seen;     // rst_n low at some point of the transfer
   endclass
 
--- a/tb/ldp_tb.sv
+++ b/tb/ldp_tb.sv
@@ -17,6 +17,7 @@
   localparam int PASS_CYCLES = 4096;
   localparam int SWEEP_CYCLES = 1024;
   localparam int STALL_FOR_DROPS = 128;
+  localparam int REGISTERS_MAX_ERRORS = 500;
 
   // RUN OPTIONS
   string test_name = "workload";
@@ -134,7 +135,8 @@
     string text;
     if ($value$plusargs("test=%s", text)) test_name = text;
     if ($value$plusargs("seed=%d", seed)) ;
-    if ($value$plusargs("max_errors=%d", max_errors)) ;
+    // The registers run goes on after a failure, so that it reports every register rule that differs.
+    if (!$value$plusargs("max_errors=%d", max_errors) && test_name == "registers") max_errors = REGISTERS_MAX_ERRORS;
     trace_bus = $test$plusargs("trace_bus");
     if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
     rng = new(64'(seed) * 64'd7919 + 64'd17);
@@ -194,9 +196,9 @@
   // ==========================================================================
   // FLAGS, REGISTERS AND COUNTERS AS THE BENCH EXPECTS THEM
   // ==========================================================================
-  ldp_flag status_flag [5];
-  ldp_flag irq_enable_bit [5];
-  realtime last_set [5];
+  ldp_flag status_flag [STATUS_BITS];
+  ldp_flag irq_enable_bit [STATUS_BITS];
+  realtime last_set [STATUS_BITS];
 
   logic enable_reg = 1'b0;
   logic [3:0] shift_reg = '0;
@@ -210,7 +212,7 @@
   byte drop_flag_before = 0;
 
   initial begin
-    for (int b = 0; b < 5; b++) begin
+    for (int b = 0; b < STATUS_BITS; b++) begin
       status_flag[b] = new((b == ST_CORE_RESET) ? 8'd1 : 8'd0);
       irq_enable_bit[b] = new(0);
       last_set[b] = -1.0e9;
@@ -236,6 +238,14 @@
       status_flag[b].force_from(t0, 2);
       return;
     end
+    // CORE_RESET clears at the edge that ends the write, unless a set from a core reset may still land
+    if (b == ST_CORE_RESET) begin
+      if (last_set[b] + 4 * HCLK_PERIOD < t1) begin
+        status_flag[b].force_from(t1, 0);
+        return;
+      end
+      status_flag[b].force_from(t0, 2);
+    end
     status_flag[b].put(t1 + latency, 0);
   endfunction
 
@@ -719,12 +729,15 @@
   bit dut_data_phase = 0;
   bit other_ready = 1;
   bit error_first_seen = 0;
+  realtime hclk_edge_before = 0.0;
 
   assign hready = dut_data_phase ? hreadyout : other_ready;
 
   initial begin
+    realtime edge_time;
     forever begin
       @(posedge hclk);
+      edge_time = $realtime;
       bus_monitor();
       if (!hresetn) begin
         if (data_phase != null) begin
@@ -769,6 +782,7 @@
       hwdata = (data_phase != null && data_phase.write) ? data_phase.wdata : 32'(rng.next());
       dut_data_phase = data_phase != null && data_phase.select;
       other_ready = !(data_phase != null && !data_phase.select && data_phase.waits < data_phase.other_waits - 1);
+      hclk_edge_before = edge_time;
     end
   end
 
@@ -790,6 +804,7 @@
     end
     if (hresp && !hreadyout) begin
       if (error_first_seen) fail("ERROR response longer than two cycles");
+      else bus_error_set(hclk_edge_before);
       error_first_seen = 1;
     end else if (hresp && hreadyout) begin
       if (!error_first_seen) fail("ERROR response without its first cycle");
@@ -804,6 +819,13 @@
     end
   endfunction
 
+  // BUS_ERROR is set at the edge that starts an ERROR response, which the monitor sees one edge later.
+  function automatic void bus_error_set(realtime t);
+    status_flag[ST_BUS_ERROR].force_from(t, 1);
+    last_set[ST_BUS_ERROR] = t;
+    if (data_phase != null) data_phase.t_error = t;
+  endfunction
+
   function automatic ldp_transfer make_transfer(bit write, logic [11:0] address, logic [31:0] wdata);
     ldp_transfer item;
     item = new();
@@ -867,10 +889,10 @@
       if (item.address == REG_CTRL && item.wdata[0] && !enable_reg) enable_write_open = 1;
     end
     if (item.address == REG_STATUS) begin
-      for (int b = 1; b < 5; b++) if (item.wdata[b]) flag_w1c_begin(b, $realtime);
+      for (int b = 1; b < ST_CORE_RESET; b++) if (item.wdata[b]) flag_w1c_begin(b, $realtime);
     end
     if (item.address == REG_IRQ_ENABLE) begin
-      for (int b = 0; b < 5; b++)
+      for (int b = 0; b < STATUS_BITS; b++)
         if (irq_enable_bit[b].at($realtime) != byte'(item.wdata[b])) irq_enable_bit[b].force_from($realtime, 2);
     end
     if (item.address == REG_CTRL && item.wdata[1]) status_flag[ST_CLEAR_BUSY].force_from($realtime, 2);
@@ -887,7 +909,7 @@
   function automatic void transfer_aborted(ldp_transfer item);
     end_config_write(item);
     if (item.select && item.trans[1] && item.write && reg_mapped(item.address) && item.size == 3'd2 &&
-        !reg_bus_side(item.address) && item.address != REG_STATUS)
+        !reg_bus_side(item.address) && item.address != REG_STATUS && !reg_read_only(item.address))
       reg_unsure[int'(item.address)] = 1;
     if (item.address == REG_STATUS && item.write)
       for (int b = 1; b < 4; b++) if (item.wdata[b]) status_flag[b].force_from($realtime, 2);
@@ -900,6 +922,7 @@
     bit must_error;
     bit handshake;
     bit bad;
+    bit read_only_write;
     item.t_end = $realtime;
     item.error = hresp;
     item.rdata = hrdata;
@@ -915,7 +938,8 @@
       if (item.error || item.waits != 0) fail($sformatf("%s transfer got waits %0d error %0d", item.trans[0] ? "BUSY" : "IDLE", item.waits, item.error));
       return;
     end
-    bad = item.size != 3'd2 || !reg_mapped(item.address);
+    read_only_write = item.write && reg_read_only(item.address);
+    bad = item.size != 3'd2 || !reg_mapped(item.address) || read_only_write;
     reset_view = bus_sees_core_reset(item.t_data);
     if (reset_view == 0 && (rst_fall_time >= item.t_data - 2 * HCLK_PERIOD && rst_fall_time <= item.t_end)) reset_view = 2;
     if (reset_view == 0 && rst_fall_time > rst_rise_time) reset_view = 2;
@@ -930,6 +954,14 @@
       fail($sformatf("%s of %03h: ERROR where OKAY is expected (waits %0d)", item.write ? "write" : "read", item.address, item.waits));
       return;
     end
+    // the first cycle of the two-cycle response counts as one wait
+    if (read_only_write && item.waits != 1)
+      fail($sformatf("write of %03h: ERROR after %0d wait state(s), expected at once", item.address, item.waits - 1));
+    // A core register waits instead in the first two cycles after hresetn releases.
+    if (item.error && !read_only_write && item.waits != 1 &&
+        (bad || handshake && reset_view == 1 && item.t_data - hresetn_rise_time > 2.5 * HCLK_PERIOD))
+      fail($sformatf("revision 2: %s of %03h size %0d got ERROR after %0d wait state(s), expected at once for an error of its address phase",
+                     item.write ? "write" : "read", item.address, item.size, item.waits - 1));
     if (!bad && !handshake && item.waits != 0)
       fail($sformatf("%s of %03h: %0d wait states where none are expected", item.write ? "write" : "read", item.address, item.waits));
     if (!item.error && handshake && reset_view == 0 && item.waits == 0)
@@ -952,9 +984,11 @@
       end
       REG_STATUS: begin
         for (int b = 1; b < 5; b++) flag_w1c_end(b, item.t_data, item.t_end, item.wdata[b]);
+        // an ERROR response that starts at this edge is seen later and sets the flag again
+        if (item.wdata[ST_BUS_ERROR]) status_flag[ST_BUS_ERROR].force_from(item.t_end, 0);
       end
       REG_IRQ_ENABLE: begin
-        for (int b = 0; b < 5; b++) irq_enable_bit[b].force_from(item.t_end, byte'(item.wdata[b]));
+        for (int b = 0; b < STATUS_BITS; b++) irq_enable_bit[b].force_from(item.t_end, byte'(item.wdata[b]));
       end
       REG_SHIFT: shift_reg = item.wdata[3:0];
       REG_FRAME_BLOCKS: frame_blocks_reg = item.wdata[15:0];
@@ -996,14 +1030,14 @@
       REG_ID: value = ID_VALUE;
       REG_CTRL: value = {31'd0, enable_reg};
       REG_IRQ_ENABLE: begin
-        for (int b = 0; b < 5; b++) begin
+        for (int b = 0; b < STATUS_BITS; b++) begin
           if (irq_enable_bit[b].steady(item.t_data, item.t_end) == 2) known = 0;
           value[b] = irq_enable_bit[b].at(item.t_end) == 1;
         end
       end
       REG_STATUS: begin
-        if (item.rdata[31:5] != 0) fail($sformatf("STATUS reads %08h, unused bits set", item.rdata));
-        for (int b = 0; b < 5; b++) begin
+        if (item.rdata[31:STATUS_BITS] != 0) fail($sformatf("STATUS reads %08h, unused bits set", item.rdata));
+        for (int b = 0; b < STATUS_BITS; b++) begin
           if (!status_flag[b].may_be(item.t_data - 2 * clk_period, item.t_end, item.rdata[b]))
             fail($sformatf("STATUS bit %0d reads %0d, expected %0d", b, item.rdata[b], !item.rdata[b]));
         end
@@ -1070,7 +1104,7 @@
     byte enable_value;
     byte flag_value;
     result = 0;
-    for (int b = 0; b < 5; b++) begin
+    for (int b = 0; b < STATUS_BITS; b++) begin
       enable_value = irq_enable_bit[b].steady(t - IRQ_WINDOW, t);
       flag_value = status_flag[b].steady(t - IRQ_WINDOW, t);
       if (enable_value == 0 || flag_value == 0) continue;
@@ -1080,6 +1114,9 @@
     return result;
   endfunction
 
+  // A wrong irq is reported once for each stretch, since the registers run goes on after a failure.
+  bit irq_wrong = 0;
+
   always @(posedge hclk) begin
     byte expected_irq;
     if (!hresetn) begin
@@ -1089,13 +1126,18 @@
       if ($isunknown(irq)) fail("irq unknown");
       expected_irq = irq_expected($realtime);
       if ($realtime - hresetn_rise_time < IRQ_WINDOW) expected_irq = 2;
-      if (expected_irq != 2 && irq !== expected_irq[0])
-        fail($sformatf("irq %b, expected %0d (STATUS %0d%0d%0d%0d%0d, IRQ_ENABLE %0d%0d%0d%0d%0d)", irq, expected_irq,
-                       status_flag[4].at($realtime), status_flag[3].at($realtime), status_flag[2].at($realtime),
-                       status_flag[1].at($realtime), status_flag[0].at($realtime),
-                       irq_enable_bit[4].at($realtime), irq_enable_bit[3].at($realtime), irq_enable_bit[2].at($realtime),
-                       irq_enable_bit[1].at($realtime), irq_enable_bit[0].at($realtime)));
-      else if (expected_irq != 2) check_count++;
+      if (expected_irq != 2 && irq !== expected_irq[0]) begin
+        if (!irq_wrong)
+          fail($sformatf("irq %b, expected %0d (STATUS %0d%0d%0d%0d%0d%0d, IRQ_ENABLE %0d%0d%0d%0d%0d%0d)", irq, expected_irq,
+                         status_flag[5].at($realtime), status_flag[4].at($realtime), status_flag[3].at($realtime),
+                         status_flag[2].at($realtime), status_flag[1].at($realtime), status_flag[0].at($realtime),
+                         irq_enable_bit[5].at($realtime), irq_enable_bit[4].at($realtime), irq_enable_bit[3].at($realtime),
+                         irq_enable_bit[2].at($realtime), irq_enable_bit[1].at($realtime), irq_enable_bit[0].at($realtime)));
+        irq_wrong = 1;
+      end else begin
+        irq_wrong = 0;
+        if (expected_irq != 2) check_count++;
+      end
     end
   end
 
@@ -1146,15 +1188,16 @@
   function automatic void bus_reset_begins();
     realtime t;
     t = $realtime;
-    for (int b = 0; b < 5; b++) irq_enable_bit[b].force_from(t, 0);
+    for (int b = 0; b < STATUS_BITS; b++) irq_enable_bit[b].force_from(t, 0);
     status_flag[ST_CORE_RESET].force_from(t, 1);
     last_set[ST_CORE_RESET] = t;
+    status_flag[ST_BUS_ERROR].force_from(t, 0);
   endfunction
 
   // Bounded memory for long runs.
   always @(posedge clk) begin
     if (clk_cycle % 4096 == 0) begin
-      for (int b = 0; b < 5; b++) begin
+      for (int b = 0; b < STATUS_BITS; b++) begin
         status_flag[b].prune($realtime - 20000.0);
         irq_enable_bit[b].prune($realtime - 20000.0);
       end
@@ -1340,7 +1383,7 @@
       for (int k = 0; k <= N_LAGS; k++) reg_write(REG_WEIGHT + 12'(4 * k), pattern ^ 32'(k * 32'h0101_0101));
       reg_expect(REG_SHIFT, pattern & 32'hF, "SHIFT");
       reg_expect(REG_FRAME_BLOCKS, ~pattern & 32'hFFFF, "FRAME_BLOCKS");
-      reg_expect(REG_IRQ_ENABLE, pattern & 32'h1F, "IRQ_ENABLE");
+      reg_expect(REG_IRQ_ENABLE, pattern & 32'h3F, "IRQ_ENABLE");
       for (int k = 0; k <= N_LAGS; k++)
         reg_expect(REG_WEIGHT + 12'(4 * k), (pattern ^ 32'(k * 32'h0101_0101)) & 32'hFFFF, "WEIGHT");
     end
@@ -1494,6 +1537,618 @@
     reset_both(RESET_MIN);
     wait_core_ready();
     reg_expect(REG_SHIFT, 32'd0, "SHIFT after leaving test mode");
+
+    run_registers_revision2();
+  endtask
+
+  // REVISION 2 OF THE REGISTER INTERFACE
+  // Each check names its rule. Where revision 1 differs, the run reports every rule in turn.
+  function automatic void revision2_check(bit ok, string message);
+    if (ok) check_count++;
+    else fail({"revision 2: ", message});
+  endfunction
+
+  task automatic status_read(output ldp_transfer item);
+    item = make_transfer(0, REG_STATUS, 0);
+    bus_issue(item);
+  endtask
+
+  task automatic expect_bus_error(bit value, string message);
+    ldp_transfer item;
+    status_read(item);
+    revision2_check(!item.error && item.rdata[ST_BUS_ERROR] === value, message);
+  endtask
+
+  task automatic clear_bus_error(string where);
+    reg_write(REG_STATUS, 32'h20);
+    expect_bus_error(0, {"BUS_ERROR not cleared by a W1C write of STATUS bit 5 ", where});
+  endtask
+
+  // Access that gets ERROR from its address phase alone.
+  function automatic ldp_transfer misaligned_access(bit write);
+    return make_transfer(write, REG_FRAME_BLOCKS + 12'd2, 32'h3);
+  endfunction
+
+  // irq as it stood before each hclk edge
+  realtime irq_edge_time [$];
+  logic irq_edge_value [$];
+
+  always @(posedge hclk) begin
+    irq_edge_time.push_back($realtime);
+    irq_edge_value.push_back(irq);
+    if (irq_edge_time.size() > 256) begin
+      void'(irq_edge_time.pop_front());
+      void'(irq_edge_value.pop_front());
+    end
+  end
+
+  // irq in the cycle that starts the given number of hclk edges after an edge.
+  function automatic logic irq_in_cycle(realtime edge_time, int later);
+    foreach (irq_edge_time[i])
+      if (irq_edge_time[i] == edge_time)
+        return (i + later + 1 < irq_edge_time.size()) ? irq_edge_value[i + later + 1] : 1'bx;
+    return 1'bx;
+  endfunction
+
+  // STATUS write of BUS_ERROR, and in the last cycle of its data phase the address phase of an
+  // access that gets ERROR at once. Returns the STATUS write.
+  task automatic clear_meets_error(ldp_transfer error_access, string what, output ldp_transfer status_write);
+    status_write = make_transfer(1, REG_STATUS, 32'h20);
+    bus_queue.push_back(status_write);
+    bus_queue.push_back(error_access);
+    bus_wait(error_access);
+    if (error_access.t_data != status_write.t_end)
+      schedule_fail({what, " did not follow the clearing STATUS write back to back"});
+    revision2_check(error_access.error && error_access.t_error == status_write.t_end,
+                    {what, " after the clearing STATUS write not answered with ERROR at once"});
+  endtask
+
+  // irq in the cycle that starts at an edge and in the cycle after it
+  function automatic void expect_irq_step(realtime edge_time, logic first, logic second, string where);
+    logic early;
+    logic late;
+    early = irq_in_cycle(edge_time, 0);
+    late = irq_in_cycle(edge_time, 1);
+    revision2_check(early === first && late === second,
+                    $sformatf("irq %b then %b %s, expected %b then %b", early, late, where, first, second));
+  endfunction
+
+  function automatic bit irq_low_since(realtime t);
+    if (irq_edge_time.size() == 0 || irq_edge_time[0] > t) schedule_fail("the irq record does not reach back to the reset");
+    foreach (irq_edge_time[i])
+      if (irq_edge_time[i] > t && irq_edge_value[i] !== 1'b0) return 0;
+    return 1;
+  endfunction
+
+  task automatic irq_enable_write(logic [31:0] value, logic first, logic second, string state);
+    ldp_transfer item;
+    item = make_transfer(1, REG_IRQ_ENABLE, value);
+    bus_issue(item);
+    wait_hclk(3);
+    expect_irq_step(item.t_end, first, second,
+                    $sformatf("in the two cycles after the write of %08h to IRQ_ENABLE %s", value, state));
+  endtask
+
+  task automatic status_clear(logic [31:0] value, logic first, logic second, string state, output ldp_transfer item);
+    item = make_transfer(1, REG_STATUS, value);
+    bus_issue(item);
+    wait_hclk(3);
+    expect_irq_step(item.t_end, first, second,
+                    $sformatf("in the two cycles after the STATUS write of %08h %s", value, state));
+  endtask
+
+  // ERROR response, then a STATUS read straight behind it. With IRQ_ENABLE[5] the only enable and
+  // BUS_ERROR clear before, irq rises at the edge that ends the response's first cycle.
+  task automatic check_error_cause(ldp_transfer access, ldp_transfer status, string what, bit at_once);
+    string answer;
+    answer = "ERROR";
+    if (at_once) answer = "ERROR at once";
+    revision2_check(access.error && (!at_once || access.waits == 1),
+                    $sformatf("%s not answered with %s (error %0d, waits %0d)", what, answer, access.error, access.waits));
+    revision2_check(!status.error && status.rdata[ST_BUS_ERROR] === 1'b1,
+                    $sformatf("BUS_ERROR reads %b in a STATUS read straight after %s", status.rdata[ST_BUS_ERROR], what));
+    if (!access.error) return;
+    wait_hclk(3);
+    expect_irq_step(access.t_error, 1'b0, 1'b1, {"in the two cycles of the ERROR response to ", what});
+  endtask
+
+  task automatic error_cause(ldp_transfer access, string what, bit at_once = 1);
+    ldp_transfer status;
+    clear_bus_error({"before ", what});
+    wait_hclk(2);
+    status = make_transfer(0, REG_STATUS, 0);
+    bus_queue.push_back(access);
+    bus_queue.push_back(status);
+    bus_wait(status);
+    if (status.t_data != access.t_end) schedule_fail({"the STATUS read did not follow ", what, " back to back"});
+    check_error_cause(access, status, what, at_once);
+  endtask
+
+  function automatic string access_text(ldp_transfer access);
+    string kind;
+    kind = "read";
+    if (access.write) kind = "write";
+    return $sformatf("a %s of %03h with hsize %0d", kind, access.address, access.size);
+  endfunction
+
+  // A bus reset with the given transfers queued, the first in the first cycle after the release.
+  task automatic bus_reset_with(ldp_transfer transfers [$]);
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b0;
+    #(RESET_MIN - HCLK_PERIOD);
+    foreach (transfers[i]) bus_queue.push_back(transfers[i]);
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b1;
+    foreach (transfers[i]) bus_wait(transfers[i]);
+    foreach (transfers[i])
+      if (i < 2 && transfers[i].t_data - hresetn_rise_time > (i + 1) * HCLK_PERIOD)
+        schedule_fail($sformatf("transfer %0d after the bus reset missed cycle %0d", i, i + 1));
+  endtask
+
+  task automatic run_registers_revision2();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    longint frames_before;
+    ldp_transfer item;
+    ldp_transfer status_write;
+    logic [11:0] read_only [3] = '{REG_ID, REG_FRAME_COUNT, REG_DROP_COUNT};
+    string read_only_name [3] = '{"ID", "FRAME_COUNT", "DROP_COUNT"};
+    logic [11:0] unmapped [3] = '{12'h020, 12'h0FC, 12'hFFC};
+    string access_name [2] = '{"read", "write"};
+    logic [11:0] beyond_lags;
+    logic irq_early;
+    logic irq_late;
+    bit irq_seen;
+    ldp_transfer status;
+    ldp_transfer batch [$];
+    int late;
+    logic [2:0] bad_size [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
+    logic [11:0] bad_size_address [7] = '{REG_SHIFT, REG_STATUS, REG_IRQ_ENABLE, REG_ID, REG_WEIGHT, REG_IRQ_ENABLE,
+                                          REG_FRAME_BLOCKS};
+    bit bad_size_write [7] = '{0, 1, 1, 0, 1, 0, 1};
+    logic [11:0] core_address [7] = '{REG_CTRL, REG_SHIFT, REG_FRAME_BLOCKS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_WEIGHT,
+                                      REG_WEIGHT + 12'(4 * N_LAGS)};
+    beyond_lags = REG_WEIGHT + 12'(4 * (N_LAGS + 1));
+    wait_sweep_done();
+    reg_write(REG_STATUS, 32'h10);
+
+    // ID and the width of IRQ_ENABLE
+    reg_read(REG_ID, data);
+    revision2_check(data === ID_VALUE, $sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h3F, $sformatf("IRQ_ENABLE reads %08h after a write of FFFFFFFF, expected 0000003F", data));
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h20, $sformatf("IRQ_ENABLE reads %08h after a write of 00000020, IRQ_ENABLE[5] not stored", data));
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // a frame sent into a stalled sink, so that both counters are above 0
+    configure(2, 1, 0, 5'b00000);
+    enable_stream();
+    push_sync(2);
+    push_block(PIXELS);
+    while (lines_in_block != 7 || beat_index < 500) @(posedge clk);
+    sink_mode = 2;
+    wait_source_empty();
+    wait_clk(PASS_CYCLES + 200);
+    sink_mode = 0;
+    wait_results_done();
+    if (frames_done != 1 || drops_confirmed == 0) schedule_fail("no frame with dropped results before the read-only writes");
+
+    // writes to read-only registers while the next block streams in
+    frames_before = frames_done;
+    push_block(PIXELS + 40);
+    wait_clk(600);
+    foreach (read_only[r]) begin
+      for (int round = 0; round < 2; round++) begin
+        value = (round == 0) ? 32'h0 : 32'hFFFF_FFFF;
+        clear_bus_error($sformatf("before a write to %s", read_only_name[r]));
+        reg_read(read_only[r], old_value);
+        item = make_transfer(1, read_only[r], value);
+        bus_issue(item);
+        revision2_check(item.error, $sformatf("write of %08h to %s got OKAY, expected ERROR", value, read_only_name[r]));
+        revision2_check(!item.error || item.waits == 1,
+                        $sformatf("write to %s got ERROR after %0d wait state(s), expected at once", read_only_name[r], item.waits - 1));
+        expect_bus_error(1, $sformatf("BUS_ERROR not set by a write to %s", read_only_name[r]));
+        reg_read(read_only[r], data);
+        revision2_check(data === old_value, $sformatf("%s reads %08h after a write of %08h, %08h before",
+                                                   read_only_name[r], data, value, old_value));
+      end
+    end
+    status_read(item);
+    revision2_check(item.rdata[31:6] == 0, $sformatf("STATUS reads %08h, bits 31:6 not 0", item.rdata));
+
+    // the core never saw the writes: configuration, counters and the frame under way
+    reg_read(REG_CTRL, data);
+    revision2_check(data === 32'd1, $sformatf("CTRL reads %08h after writes to read-only registers, expected 00000001", data));
+    reg_read(REG_SHIFT, data);
+    revision2_check(data === 32'd2, $sformatf("SHIFT reads %08h after writes to read-only registers, expected 00000002", data));
+    reg_read(REG_FRAME_BLOCKS, data);
+    revision2_check(data === 32'd1, $sformatf("FRAME_BLOCKS reads %08h after writes to read-only registers, expected 00000001", data));
+    for (int k = 0; k <= N_LAGS; k += N_LAGS) begin
+      reg_read(REG_WEIGHT + 12'(4 * k), data);
+      revision2_check(data === {16'd0, weight_reg[k]},
+                      $sformatf("WEIGHT[%0d] reads %08h after writes to read-only registers, expected %08h", k, data, {16'd0, weight_reg[k]}));
+    end
+    reg_read(REG_FRAME_COUNT, data);
+    revision2_check(data === 32'(frames_before), $sformatf("FRAME_COUNT reads %0d after writes to it, expected %0d", data, frames_before));
+    reg_read(REG_DROP_COUNT, data);
+    revision2_check(data === 32'(drops_confirmed), $sformatf("DROP_COUNT reads %0d after writes to it, expected %0d", data, drops_confirmed));
+    if (source_data.size() == 0) schedule_fail("the block ended before the read-only writes did");
+    wait_source_empty();
+    wait_results_done();
+    revision2_check(frames_done == frames_before + 1,
+                    $sformatf("%0d frame(s) after the writes to read-only registers, expected 1", frames_done - frames_before));
+
+    // an IRQ_ENABLE write reaches irq at the next edge, here for FRAME_DONE, which stays set
+    wait_hclk(10);
+    status_read(item);
+    if (!item.rdata[ST_FRAME_DONE]) schedule_fail("FRAME_DONE not set before the IRQ_ENABLE writes");
+    irq_enable_write(32'h08, 1'b0, 1'b1, "with FRAME_DONE set");
+    irq_enable_write(32'h00, 1'b1, 1'b0, "with FRAME_DONE set");
+
+    // BUS_ERROR from size, alignment and addresses, STATUS read through the handshake
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2) continue;
+      clear_bus_error("with the core running");
+      item = make_transfer(size % 2, REG_SHIFT, 32'h5);
+      item.size = 3'(size);
+      bus_issue(item);
+      expect_bus_error(1, $sformatf("BUS_ERROR not set by an access with hsize %0d", size));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      clear_bus_error("with the core running");
+      item = make_transfer(offset % 2, REG_IRQ_ENABLE + 12'(offset), 32'h20);
+      bus_issue(item);
+      expect_bus_error(1, $sformatf("BUS_ERROR not set by a misaligned access (haddr[1:0] = %0d)", offset));
+    end
+    foreach (unmapped[i]) begin
+      clear_bus_error("with the core running");
+      item = make_transfer(i % 2, unmapped[i], 32'h1);
+      bus_issue(item);
+      expect_bus_error(1, $sformatf("BUS_ERROR not set by an access to unmapped address %03h", unmapped[i]));
+    end
+    foreach (access_name[write]) begin
+      clear_bus_error("with the core running");
+      item = make_transfer(write, beyond_lags, 32'h1);
+      bus_issue(item);
+      expect_bus_error(1, $sformatf("BUS_ERROR not set by a %s of WEIGHT[%0d], beyond N_LAGS", access_name[write], N_LAGS + 1));
+    end
+    status_read(item);
+    revision2_check(item.waits != 0 && !item.error && item.rdata[ST_BUS_ERROR],
+                    $sformatf("STATUS[5] reads %0d through the handshake with BUS_ERROR set (waits %0d)", item.rdata[ST_BUS_ERROR], item.waits));
+
+    // clearing: a 0 in bit 5 keeps it, and an ERROR meeting the clearing write sets it again
+    reg_write(REG_STATUS, 32'hFFFF_FFDF);
+    expect_bus_error(1, "BUS_ERROR cleared by a STATUS write with bit 5 at 0");
+    clear_meets_error(misaligned_access(0), "a misaligned read", status_write);
+    expect_bus_error(1, "BUS_ERROR cleared by a STATUS write that met a back-to-back ERROR, core running");
+
+    // each address-phase cause with the core running
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    foreach (bad_size[i]) begin
+      item = make_transfer(bad_size_write[i], bad_size_address[i], (bad_size_address[i] == REG_STATUS) ? 32'h20 :
+                           (bad_size_address[i] == REG_IRQ_ENABLE) ? 32'h0 : 32'hFFFF);
+      item.size = bad_size[i];
+      error_cause(item, access_text(item));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      item = make_transfer(offset != 1, 12'(4 * offset) + 12'(offset), (offset == 2) ? 32'h20 : 32'h0);
+      error_cause(item, access_text(item));
+    end
+    foreach (unmapped[i]) begin
+      item = make_transfer(i == 1, unmapped[i], 32'h1);
+      error_cause(item, access_text(item));
+    end
+    foreach (access_name[write]) begin
+      item = make_transfer(write, beyond_lags, 32'h1);
+      error_cause(item, access_text(item));
+    end
+    foreach (read_only[r]) begin
+      item = make_transfer(1, read_only[r], 32'h0);
+      error_cause(item, {"a write to ", read_only_name[r]});
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // a CLEAR leaves BUS_ERROR as it is
+    reg_write(REG_CTRL, 32'd3);
+    poll_clear_done();
+    expect_bus_error(1, "BUS_ERROR cleared by a CLEAR and its sweep");
+
+    // a core reset alone keeps BUS_ERROR
+    item = misaligned_access(1);
+    bus_issue(item);
+    rst_n = 1'b0;
+    #(RESET_MIN);
+    release_rst_n();
+    wait_core_ready();
+    expect_bus_error(1, "BUS_ERROR lost by a core reset alone");
+
+    // an access cut by a core reset, then accesses while the core is in reset
+    clear_bus_error("with the core running");
+    item = make_transfer(1, REG_SHIFT, 32'h7);
+    bus_queue.push_back(item);
+    while (item.t_address == 0.0) @(posedge hclk);
+    #(SKEW + 1.0);
+    rst_n = 1'b0;
+    bus_wait(item);
+    if (!item.error) schedule_fail("the access cut by the core reset was acknowledged before it");
+    wait_hclk(6);
+    expect_bus_error(1, "BUS_ERROR not set by an access abandoned by a core reset");
+    status_read(item);
+    revision2_check(item.waits == 0 && !item.error && item.rdata[ST_BUS_ERROR],
+                    $sformatf("STATUS[5] reads %0d on the bus side in core reset with BUS_ERROR set (waits %0d)", item.rdata[ST_BUS_ERROR], item.waits));
+    clear_bus_error("in core reset");
+    item = make_transfer(0, REG_WEIGHT + 12'd8, 0);
+    bus_issue(item);
+    expect_bus_error(1, "BUS_ERROR not set by a core register access in core reset");
+    foreach (read_only[r]) begin
+      clear_bus_error("in core reset");
+      item = make_transfer(1, read_only[r], 32'hFFFF_FFFF);
+      bus_issue(item);
+      revision2_check(item.error && item.waits == 1,
+                      $sformatf("write to %s in core reset not answered with ERROR at once (error %0d, waits %0d)", read_only_name[r], item.error, item.waits));
+      expect_bus_error(1, $sformatf("BUS_ERROR not set by a write to %s in core reset", read_only_name[r]));
+    end
+    clear_meets_error(make_transfer(1, REG_ID, 32'h0), "a write to ID", status_write);
+    expect_bus_error(1, "BUS_ERROR cleared by a STATUS write that met a back-to-back write to ID, core in reset");
+    release_rst_n();
+    wait_core_ready();
+
+    // a core reset alone keeps IRQ_ENABLE[5] and raises no irq from it without an ERROR response
+    reg_write(REG_STATUS, 32'h30);
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    @(posedge hclk);
+    #(SKEW);
+    rst_n = 1'b0;
+    wait_hclk(8);
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h20, $sformatf("IRQ_ENABLE reads %08h in a core reset alone, expected 00000020", data));
+    expect_bus_error(0, "BUS_ERROR set by a core reset alone without an ERROR response");
+    revision2_check(irq_low_since(rst_fall_time), "irq raised by a core reset alone with IRQ_ENABLE[5] set and no ERROR response");
+
+    // each cause in core reset
+    foreach (core_address[i]) begin
+      item = make_transfer(i % 2 == 0, core_address[i], 32'h1);
+      if (reg_read_only(core_address[i])) item.write = 0;
+      error_cause(item, {access_text(item), " in core reset"});
+    end
+    foreach (read_only[r]) begin
+      item = make_transfer(1, read_only[r], 32'hFFFF_FFFF);
+      error_cause(item, {"a write to ", read_only_name[r], " in core reset"});
+    end
+    item = make_transfer(0, REG_STATUS, 32'h0);
+    item.size = 3'd1;
+    error_cause(item, {access_text(item), " in core reset"});
+    item = make_transfer(1, REG_IRQ_ENABLE + 12'd1, 32'h0);
+    error_cause(item, {access_text(item), " in core reset"});
+    item = make_transfer(1, 12'h024, 32'h0);
+    error_cause(item, {access_text(item), " in core reset"});
+
+    // a STATUS or IRQ_ENABLE write that gets ERROR changes nothing else
+    item = make_transfer(1, REG_STATUS, 32'h30);
+    item.size = 3'd0;
+    bus_issue(item);
+    wait_hclk(4);
+    status_read(status);
+    revision2_check(item.error && status.rdata[5:4] === 2'b11,
+                    $sformatf("STATUS reads %08h after a STATUS write of 00000030 that got ERROR, CORE_RESET and BUS_ERROR expected at 1",
+                              status.rdata));
+    irq_seen = 1;
+    for (int i = -2; i < 3; i++) if (irq_in_cycle(item.t_end, i) !== 1'b1) irq_seen = 0;
+    revision2_check(irq_seen, "irq not held at 1 across a STATUS write of 00000030 that got ERROR");
+    item = make_transfer(1, REG_IRQ_ENABLE, 32'h3F);
+    item.size = 3'd1;
+    bus_issue(item);
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h20, $sformatf("IRQ_ENABLE reads %08h after a write of 0000003F that got ERROR, expected 00000020", data));
+
+    // bus-side clears and enables written with no wait in core reset
+    status_clear(32'h20, 1'b1, 1'b0, "that clears BUS_ERROR, core in reset", item);
+    irq_enable_write(32'h30, 1'b0, 1'b1, "with CORE_RESET set");
+    status_clear(32'h10, 1'b1, 1'b0, "that clears CORE_RESET, core in reset", item);
+    release_rst_n();
+    wait_core_ready();
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h30, $sformatf("IRQ_ENABLE reads %08h after a core reset alone, expected 00000030", data));
+
+    // CORE_RESET cleared through the handshake
+    rst_n = 1'b0;
+    #(RESET_MIN);
+    release_rst_n();
+    wait_core_ready();
+    wait_hclk(4);
+    status_clear(32'h10, 1'b1, 1'b0, "that clears CORE_RESET through the handshake", item);
+    if (item.waits == 0) schedule_fail("the STATUS write with the core running had no wait state");
+
+    // an access cut by a core reset, with a STATUS read straight behind it
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    clear_bus_error("before an access cut by a core reset");
+    wait_hclk(2);
+    item = make_transfer(1, REG_SHIFT, 32'h9);
+    status = make_transfer(0, REG_STATUS, 0);
+    bus_queue.push_back(item);
+    bus_queue.push_back(status);
+    while (item.t_address == 0.0) @(posedge hclk);
+    #(SKEW + 1.0);
+    rst_n = 1'b0;
+    bus_wait(status);
+    if (!item.error) schedule_fail("the access cut by the core reset was acknowledged before it");
+    check_error_cause(item, status, "an access cut by a core reset", 0);
+    release_rst_n();
+    wait_core_ready();
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // a bus reset clears BUS_ERROR and IRQ_ENABLE[5]
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b0;
+    #(RESET_MIN);
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b1;
+    wait_hclk(2);
+    expect_bus_error(0, "BUS_ERROR kept through a bus reset");
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h0, $sformatf("IRQ_ENABLE reads %08h after a bus reset, expected 0", data));
+    revision2_check(irq_low_since(hresetn_rise_time), "irq raised after a bus reset before IRQ_ENABLE was written");
+
+    // a write to a read-only register in the first cycle after a bus reset
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b0;
+    #(RESET_MIN - HCLK_PERIOD);
+    item = make_transfer(1, REG_FRAME_COUNT, 32'hFFFF_FFFF);
+    bus_queue.push_back(item);
+    @(posedge hclk);
+    #(SKEW);
+    hresetn = 1'b1;
+    bus_wait(item);
+    if (item.t_data - hresetn_rise_time > HCLK_PERIOD) schedule_fail("the write to FRAME_COUNT missed the first cycle after the bus reset");
+    revision2_check(item.error && item.waits == 1,
+                    $sformatf("write to FRAME_COUNT in the first cycle after a bus reset not answered with ERROR at once (error %0d, waits %0d)",
+                              item.error, item.waits));
+    expect_bus_error(1, "BUS_ERROR not set by a write to FRAME_COUNT in the first cycle after a bus reset");
+
+    // a read-only write in the second cycle after a bus reset, and in both cycles with the core in reset
+    item = make_transfer(1, REG_DROP_COUNT, 32'hFFFF_FFFF);
+    batch = '{make_transfer(0, REG_ID, 0), item};
+    bus_reset_with(batch);
+    revision2_check(item.error && item.waits == 1,
+                    $sformatf("write to DROP_COUNT in the second cycle after a bus reset not answered with ERROR at once (error %0d, waits %0d)",
+                              item.error, item.waits));
+    expect_bus_error(1, "BUS_ERROR not set by a write to DROP_COUNT in the second cycle after a bus reset");
+    @(posedge hclk);
+    #(SKEW);
+    rst_n = 1'b0;
+    wait_hclk(6);
+    item = make_transfer(1, REG_ID, 32'h0);
+    batch = '{item};
+    bus_reset_with(batch);
+    revision2_check(item.error && item.waits == 1,
+                    $sformatf("write to ID in the first cycle after a bus reset, core in reset, not answered with ERROR at once (error %0d, waits %0d)",
+                              item.error, item.waits));
+    expect_bus_error(1, "BUS_ERROR not set by a write to ID in the first cycle after a bus reset, core in reset");
+    item = make_transfer(1, REG_FRAME_COUNT, 32'h0);
+    batch = '{make_transfer(0, REG_IRQ_ENABLE, 0), item};
+    bus_reset_with(batch);
+    revision2_check(item.error && item.waits == 1,
+                    $sformatf("write to FRAME_COUNT in the second cycle after a bus reset, core in reset, not answered with ERROR at once (error %0d, waits %0d)",
+                              item.error, item.waits));
+    expect_bus_error(1, "BUS_ERROR not set by a write to FRAME_COUNT in the second cycle after a bus reset, core in reset");
+
+    // a core register waits in the second cycle after a bus reset, then its ERROR sets BUS_ERROR
+    item = make_transfer(0, REG_SHIFT, 0);
+    status = make_transfer(0, REG_STATUS, 0);
+    batch = '{make_transfer(1, REG_IRQ_ENABLE, 32'h20), item, status};
+    bus_reset_with(batch);
+    check_error_cause(item, status, "a read of SHIFT in the second cycle after a bus reset, core in reset", 0);
+    release_rst_n();
+    wait_core_ready();
+
+    // both resets clear BUS_ERROR
+    reg_write(REG_IRQ_ENABLE, 32'h3F);
+    reset_both(RESET_MIN);
+    wait_core_ready();
+    expect_bus_error(0, "BUS_ERROR kept through both resets");
+    reg_read(REG_IRQ_ENABLE, data);
+    revision2_check(data === 32'h0, $sformatf("IRQ_ENABLE reads %08h after both resets, expected 0", data));
+    revision2_check(irq_low_since(hresetn_rise_time), "irq raised after both resets before IRQ_ENABLE was written");
+
+    // read-only writes during the sweep
+    status_read(item);
+    if (!item.rdata[ST_CLEAR_BUSY]) schedule_fail("the sweep ended before the read-only writes");
+    foreach (read_only[r]) begin
+      item = make_transfer(1, read_only[r], 32'hFFFF_FFFF);
+      bus_issue(item);
+      revision2_check(item.error && item.waits == 1,
+                      $sformatf("write to %s during the sweep not answered with ERROR at once (error %0d, waits %0d)",
+                                read_only_name[r], item.error, item.waits));
+    end
+    expect_bus_error(1, "BUS_ERROR not set by writes to read-only registers during the sweep");
+    status_read(item);
+    if (!item.rdata[ST_CLEAR_BUSY]) schedule_fail("the sweep ended during the read-only writes");
+    wait_sweep_done();
+    reg_write(REG_STATUS, 32'h10);
+
+    // read-only writes back to back while the core enters and leaves reset
+    batch.delete();
+    for (int i = 0; i < 36; i++) begin
+      item = make_transfer(1, read_only[i % 3], 32'(rng.next()));
+      batch.push_back(item);
+      bus_queue.push_back(item);
+    end
+    while (batch[3].t_address == 0.0) @(posedge hclk);
+    #(SKEW + 1.0);
+    rst_n = 1'b0;
+    #(RESET_MIN);
+    release_rst_n();
+    foreach (batch[i]) bus_wait(batch[i]);
+    if (batch[$].t_data < rst_rise_time + 3 * clk_period + 4 * HCLK_PERIOD)
+      schedule_fail("the read-only writes ended before the bus side saw the core leave reset");
+    late = 0;
+    foreach (batch[i]) if (!batch[i].error || batch[i].waits != 1) late++;
+    revision2_check(late == 0, $sformatf("%0d of %0d back-to-back writes to read-only registers across a core reset not answered with ERROR at once",
+                                         late, batch.size()));
+    wait_core_ready();
+    wait_sweep_done();
+    reg_write(REG_STATUS, 32'h30);
+
+    // irq: not from BUS_ERROR while IRQ_ENABLE[5] is 0, then from setting the enable
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    wait_hclk(3);
+    item = misaligned_access(1);
+    bus_issue(item);
+    wait_hclk(8);
+    irq_seen = 0;
+    for (int i = 0; i < 8; i++) if (irq_in_cycle(item.t_error, i) !== 1'b0) irq_seen = 1;
+    revision2_check(!irq_seen, "irq raised by BUS_ERROR with IRQ_ENABLE[5] at 0");
+    item = make_transfer(1, REG_IRQ_ENABLE, 32'h3F);
+    bus_issue(item);
+    wait_hclk(3);
+    revision2_check(irq === 1'b1, "irq not raised by BUS_ERROR when IRQ_ENABLE[5] was set");
+    expect_irq_step(item.t_end, 1'b0, 1'b1, "in the two cycles after the write of 0000003F to IRQ_ENABLE with BUS_ERROR set");
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+
+    // irq falls at the edge after the one that ends the clearing write
+    wait_hclk(3);
+    item = make_transfer(1, REG_STATUS, 32'h20);
+    bus_issue(item);
+    wait_hclk(3);
+    irq_early = irq_in_cycle(item.t_end, 0);
+    irq_late = irq_in_cycle(item.t_end, 1);
+    revision2_check(irq_early === 1'b1,
+                    $sformatf("irq %b in the cycle after the clearing STATUS write, expected 1 until the next edge", irq_early));
+    revision2_check(irq_late === 1'b0,
+                    $sformatf("irq %b from the edge after the one that ended the clearing STATUS write, expected 0", irq_late));
+
+    // irq rises at the edge that ends the first cycle of the ERROR response
+    wait_hclk(3);
+    item = misaligned_access(0);
+    bus_issue(item);
+    wait_hclk(3);
+    if (!item.error) schedule_fail("misaligned access without ERROR");
+    irq_early = irq_in_cycle(item.t_error, 0);
+    irq_late = irq_in_cycle(item.t_error, 1);
+    revision2_check(irq_early === 1'b0,
+                    $sformatf("irq %b in the first cycle of the ERROR response, expected 0 until its end", irq_early));
+    revision2_check(irq_late === 1'b1,
+                    $sformatf("irq %b from the edge that ended the first cycle of the ERROR response, expected 1", irq_late));
+
+    // irq stays high where a clearing write meets an ERROR
+    clear_meets_error(misaligned_access(1), "a misaligned write", status_write);
+    wait_hclk(4);
+    irq_seen = 1;
+    for (int i = -1; i < 5; i++) if (irq_in_cycle(status_write.t_end, i) !== 1'b1) irq_seen = 0;
+    revision2_check(irq_seen, "irq fell where a clearing STATUS write met a back-to-back ERROR");
+    expect_bus_error(1, "BUS_ERROR cleared by a STATUS write that met a back-to-back ERROR, irq enabled");
+    irq_enable_write(32'h0, 1'b1, 1'b0, "with BUS_ERROR set");
+    clear_bus_error("at the end");
   endtask
 
   task automatic run_line_errors();
@@ -1587,9 +2242,9 @@
     bus_wait(item);
     if (irq !== 1'b1) fail("irq low after a core reset with CORE_RESET enabled");
 
-    // bus-side registers are served during a long core reset
+    // bus-side registers are served during a long core reset, BUS_ERROR from the access cut by it
     reg_expect(REG_ID, ID_VALUE, "ID in core reset");
-    reg_expect(REG_STATUS, 32'h10, "STATUS in core reset");
+    reg_expect(REG_STATUS, item.error ? 32'h30 : 32'h10, "STATUS in core reset");
     reg_expect(REG_IRQ_ENABLE, 32'h1A, "IRQ_ENABLE in core reset");
     reg_write(REG_IRQ_ENABLE, 32'h1B);
     reg_expect(REG_IRQ_ENABLE, 32'h1B, "IRQ_ENABLE written in core reset");
@@ -1598,7 +2253,7 @@
       bus_issue(item);
     end
     reg_write(REG_STATUS, 32'h10);
-    reg_expect(REG_STATUS, 32'h00, "STATUS after clearing CORE_RESET in core reset");
+    reg_expect(REG_STATUS, 32'h20, "STATUS after clearing CORE_RESET in core reset");
     reg_write(REG_STATUS, 32'h10);
     wait_clk(200);
     flush_source();
@@ -1648,7 +2303,7 @@
     wait_core_ready();
     reg_write(REG_STATUS, 32'h10);
     wait_sweep_done();
-    reg_expect(REG_STATUS, 32'h00, "STATUS after the sweep");
+    reg_expect(REG_STATUS, 32'h20, "STATUS after the sweep");
 
     // configure again and run bit-exact from cleared accumulators
     configure(4, 2, 3, 5'b01000);
@@ -1658,7 +2313,7 @@
     wait_source_empty();
     wait_results_done();
     if (frames_done != 3) fail($sformatf("%0d frames, expected 3", frames_done));
-    reg_expect(REG_STATUS, 32'h08, "STATUS after frames");
+    reg_expect(REG_STATUS, 32'h28, "STATUS after frames");
   endtask
 
   task automatic run_bus_reset();
