Revision 2 of the register interface (bus error reporting) in the RTL, as doc/interface.rst
gives it. Applied with patch -p1 to a copy of rtl/ by make eco-rtl; the released rtl/ stays
that of release 1.2.

--- a/rtl/ldp_ahb_slave.sv
+++ b/rtl/ldp_ahb_slave.sv
@@ -45,11 +45,13 @@
   localparam logic [9:0] WORD_STATUS = 10'h002;
   localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
   localparam logic [9:0] WORD_SHIFT = 10'h004;
+  localparam logic [9:0] WORD_FRAME_COUNT = 10'h006;
   localparam logic [9:0] WORD_DROP_COUNT = 10'h007;
   localparam logic [9:0] WORD_WEIGHT = 10'h040;
   localparam logic [9:0] WORD_WEIGHT_LAST = WORD_WEIGHT + 10'(N_LAGS);
 
-  localparam logic [31:0] ID_VALUE = {BLOCK_CODE, 8'h01, 8'(N_LAGS)};
+  // Register interface revision 2 (bus error reporting).
+  localparam logic [31:0] ID_VALUE = {BLOCK_CODE, 8'h02, 8'(N_LAGS)};
 
   // CROSSINGS INTO HCLK
   logic       core_seen;        // core_rst_n high after the synchronizer
@@ -121,6 +123,7 @@
   logic       hit_irq_enable;
   logic       hit_status;
   logic       hit_core;
+  logic       read_only_write;
   logic       legal;
 
   assign word = haddr[11:2];
@@ -130,9 +133,14 @@
   assign hit_core = word == WORD_CTRL
                  || (word >= WORD_SHIFT && word <= WORD_DROP_COUNT)
                  || (word >= WORD_WEIGHT && word <= WORD_WEIGHT_LAST);
+  // A write to ID, FRAME_COUNT or DROP_COUNT is an error of the address phase, like a bad
+  // size or address, so it never reaches the core and needs no settled core state.
+  assign read_only_write = hwrite
+                        && (hit_id || word == WORD_FRAME_COUNT || word == WORD_DROP_COUNT);
   assign legal = hsize == 3'b010
               && haddr[1:0] == 2'b00
-              && (hit_id || hit_irq_enable || hit_status || hit_core);
+              && (hit_id || hit_irq_enable || hit_status || hit_core)
+              && !read_only_write;
 
   // DATA PHASE CONTROL
   typedef enum logic [1:0] {
@@ -290,8 +298,9 @@
   end
 
   // BUS-SIDE REGISTERS
-  logic [4:0]  irq_enable;
+  logic [5:0]  irq_enable;
   logic        core_reset;
+  logic        bus_error;
   logic [31:0] read_data;
   logic        commit;
 
@@ -301,11 +310,20 @@
     if (!hresetn) begin
       irq_enable <= '0;
       core_reset <= 1'b1;
+      bus_error <= 1'b0;
       read_data <= '0;
       irq <= 1'b0;
     end else begin
       if (commit && read_select == READ_IRQ_ENABLE) begin
-        irq_enable <= hwdata[4:0];
+        irq_enable <= hwdata[5:0];
+      end
+
+      // Every ERROR response starts with resp_next high and ready_next low, whatever its
+      // cause, so BUS_ERROR sets at the edge that starts it. A set wins over a clear.
+      if (resp_next && !ready_next) begin
+        bus_error <= 1'b1;
+      end else if (commit && data_status && hwdata[5]) begin
+        bus_error <= 1'b0;
       end
 
       // Entry into core reset wins over a clear in the same cycle.
@@ -317,10 +335,10 @@
 
       // core_rdata is a holding register, stable while the acknowledge is seen.
       if (take) begin
-        read_data <= core_rdata | {27'b0, data_status && core_reset, 4'b0000};
+        read_data <= core_rdata | {26'b0, data_status && bus_error, data_status && core_reset, 4'b0000};
       end
 
-      irq <= |({core_reset, flags_seen} & irq_enable);
+      irq <= |({bus_error, core_reset, flags_seen} & irq_enable);
     end
   end
 
@@ -328,8 +346,8 @@
   always_comb begin
     unique case (read_select)
       READ_ID:         hrdata = ID_VALUE;
-      READ_IRQ_ENABLE: hrdata = {27'b0, irq_enable};
-      READ_STATUS:     hrdata = {27'b0, core_reset, 4'b0000};
+      READ_IRQ_ENABLE: hrdata = {26'b0, irq_enable};
+      READ_STATUS:     hrdata = {26'b0, bus_error, core_reset, 4'b0000};
       default:         hrdata = read_data;
     endcase
   end
