Trial of a metal-only release on the top of release 2.0: STATUS bit 4 records every response
answered SLVERR until STATUS is read, and the metal revision goes from 0 to 1, so ID reads
0x49465521. The testbench checks both.

diff -ruN a/rtl/ifu_axi_regs.sv b/rtl/ifu_axi_regs.sv
--- a/rtl/ifu_axi_regs.sv
+++ b/rtl/ifu_axi_regs.sv
@@ -154,6 +154,7 @@
   // read decode
   logic [31:0]  read_data;
   logic         read_error;
+  logic         error_seen_q;
 
   always_comb begin
     read_error = 1'b0;
@@ -161,7 +162,7 @@
       REG_ID[11:2]: read_data = {IFU_ID_NAME, IFU_BASE_RELEASE, metal_revision};
       REG_CTRL[11:2]: read_data = {28'd0, way_disable_q};
       REG_INVALIDATE[11:2]: read_data = 32'd0;
-      REG_STATUS[11:2]: read_data = {28'd0, fetch_idle, outstanding, walk_busy};
+      REG_STATUS[11:2]: read_data = {27'd0, error_seen_q, fetch_idle, outstanding, walk_busy};
       REG_PARITY_INJECT[11:2]: read_data = {27'd0, inject_tag_q, inject_slot_q, inject_instr_q};
       REG_PARITY_LOG[11:2]: read_data = {16'd0, log_q};
       REG_PARITY_COUNT[11:2]: read_data = parity_count;
@@ -238,6 +239,20 @@
     end
   end
 
+  // SLVERR record, read and cleared through STATUS bit 4
+  // A response that still waits when STATUS is read sets the bit again at that edge.
+  logic         status_read;
+
+  assign status_read = ar_take & (s_axi_araddr[11:2] == REG_STATUS[11:2]);
+
+  always_ff @(posedge axi_clk) begin
+    if (!s_axi_aresetn) begin
+      error_seen_q <= 1'b0;
+    end else begin
+      error_seen_q <= (b_valid_q & b_error_q) | (r_valid_q & r_error_q) | (error_seen_q & ~status_read);
+    end
+  end
+
   // parity log: the clear first, then the errors of the hand-over in their order
   logic [15:0]  log_base;
   logic [15:0]  log_next;
diff -ruN a/rtl/ifu_pkg.sv b/rtl/ifu_pkg.sv
--- a/rtl/ifu_pkg.sv
+++ b/rtl/ifu_pkg.sv
@@ -110,6 +110,6 @@
   // reconnects the pairs and raises this constant to match.
   parameter logic [23:0] IFU_ID_NAME        = 24'h49_4655;
   parameter logic [3:0]  IFU_BASE_RELEASE   = 4'd2;
-  parameter logic [3:0]  IFU_METAL_REVISION = 4'd0;
+  parameter logic [3:0]  IFU_METAL_REVISION = 4'd1;
 
 endpackage
diff -ruN a/tb/ifu_tb.sv b/tb/ifu_tb.sv
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -10,7 +10,7 @@
   localparam int          WATCHDOG_CYCLES = 60000;
   localparam logic [31:0] LOG_OVERFLOW = 32'h0000_8000;
   // ID of release 2.0 (interface, section Registers), kept apart from the RTL's constants
-  localparam logic [31:0] ID_VALUE = 32'h4946_5520;
+  localparam logic [31:0] ID_VALUE = 32'h4946_5521;
 
   // A line that misses at its group's compare takes its miss entry in the way-select cycle, which ends at
   // edge 3 of a redirect's own group (specification, section Pipeline), and that is the cycle in which a
@@ -1897,11 +1897,17 @@
     reg_expect(REG_PARITY_LOG, 0, 32'hFFFF_FFFF, "PARITY_LOG after reset");
     reg_expect(REG_INVALIDATE, 0, 32'hFFFF_FFFF, "INVALIDATE reads 0");
 
-    // unmapped addresses
+    // unmapped addresses, each response recorded in STATUS bit 4 until STATUS is read
+    reg_expect(REG_STATUS, 0, 32'h10, "no SLVERR since the AXI reset");
     foreach (unmapped[i]) begin
       reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address reads 0", SLVERR);
+      reg_expect(REG_STATUS, 32'h10, 32'h10, "a read answered SLVERR sets STATUS bit 4");
+      reg_expect(REG_STATUS, 0, 32'h10, "a read of STATUS clears bit 4");
       reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
+      reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a refused write");
+      reg_expect(REG_STATUS, 32'h10, 32'h10, "a write answered SLVERR sets STATUS bit 4, other reads keep it");
     end
+    reg_expect(REG_STATUS, 0, 32'h10, "STATUS bit 4 after a read of STATUS");
 
     // write channel orders, strobes and backpressure
     reg_write(REG_PARITY_INJECT, 32'h1F, OKAY, 1);
@@ -1933,7 +1939,7 @@
     warm(64'h2000, 64'h2400);
     warm(64'h4000, 64'h4400);
     reg_write(REG_CTRL, 32'hF, SLVERR);
-    reg_expect(REG_STATUS, 0, 32'h1, "a refused CTRL write starts no walk");
+    reg_expect(REG_STATUS, 32'h10, 32'h11, "a refused CTRL write starts no walk and sets STATUS bit 4");
     reg_expect(REG_CTRL, 32'hA, 32'hF, "refused write leaves way_disable");
     redirect(64'h2010);
     run_to(64'h2200, 300);
@@ -2108,6 +2114,7 @@
     park();
     settle();
     reg_expect(REG_PARITY_LOG, 32'h1, 32'h1, "a logged error before the AXI reset");
+    reg_write(12'h01C, 32'h0, SLVERR);
 
     // AXI reset alone in mid-traffic, over a hit stream
     warm(64'h0000, 64'h1000);
@@ -2128,7 +2135,7 @@
       fail("no ops dispatched during the AXI reset; fetch and dispatch must go on");
     reg_expect(REG_PARITY_INJECT, 0, 32'hFFFF_FFFF, "AXI reset disarms injection");
     reg_expect(REG_PARITY_LOG, 0, 32'hFFFF_FFFF, "AXI reset clears the log");
-    reg_expect(REG_STATUS, 0, 32'h1, "an AXI reset starts no walk");
+    reg_expect(REG_STATUS, 0, 32'h11, "an AXI reset starts no walk and clears STATUS bit 4");
     run_to(64'h0800, 1000);
     park();
     reg_expect(REG_DISPATCHED, 32'(u_score.total_ops - ops_after), 32'hFFFF_FFFF,
