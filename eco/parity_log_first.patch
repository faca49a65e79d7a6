diff --git a/rtl/ifu_axi_regs.sv b/rtl/ifu_axi_regs.sv
index df379fc..3399081 100644
--- a/rtl/ifu_axi_regs.sv
+++ b/rtl/ifu_axi_regs.sv
@@ -51,6 +51,7 @@ module ifu_axi_regs
   input  logic [1:0]   outstanding,
   input  logic         fetch_idle,
   input  logic         log_hold_valid,
+  input  logic         log_hold_more,
   input  logic [13:0]  log_hold_entry,
 
   // counters
@@ -94,7 +95,7 @@ module ifu_axi_regs
   logic         inject_instr_q;
   logic [2:0]   inject_slot_q;
   logic         inject_tag_q;
-  logic [14:0]  log_q;
+  logic [15:0]  log_q;
   logic         walk_q;
   logic [6:0]   clear_q;
 
@@ -104,6 +105,7 @@ module ifu_axi_regs
   logic         write_ctrl;
   logic         write_walk;
   logic         write_inject;
+  logic         write_log;
   logic [6:0]   write_clear;
 
   assign write_now = aw_held_q & w_held_q;
@@ -113,12 +115,13 @@ module ifu_axi_regs
     write_ctrl = 1'b0;
     write_walk = 1'b0;
     write_inject = 1'b0;
+    write_log = 1'b0;
     write_clear = 7'd0;
     // writes to the read-only registers are taken and ignored
     case (aw_addr_q)
       REG_ID[11:2],
-      REG_STATUS[11:2],
-      REG_PARITY_LOG[11:2]: write_error = 1'b0;
+      REG_STATUS[11:2]: write_error = 1'b0;
+      REG_PARITY_LOG[11:2]: write_log = 1'b1;
       REG_CTRL[11:2]: begin
         write_error = w_data_q[3:0] == 4'hf;
         write_ctrl = ~write_error;
@@ -149,7 +152,7 @@ module ifu_axi_regs
       REG_INVALIDATE[11:2]: read_data = 32'd0;
       REG_STATUS[11:2]: read_data = {28'd0, fetch_idle, outstanding, walk_busy};
       REG_PARITY_INJECT[11:2]: read_data = {27'd0, inject_tag_q, inject_slot_q, inject_instr_q};
-      REG_PARITY_LOG[11:2]: read_data = {17'd0, log_q};
+      REG_PARITY_LOG[11:2]: read_data = {16'd0, log_q};
       REG_PARITY_COUNT[11:2]: read_data = parity_count;
       REG_GROUPS[11:2]: read_data = groups;
       REG_DISPATCHED[11:2]: read_data = dispatched;
@@ -224,6 +227,23 @@ module ifu_axi_regs
     end
   end
 
+  // parity log: the clear first, then the errors of the hand-over in their order
+  logic [15:0]  log_base;
+  logic [15:0]  log_next;
+
+  assign log_base = (write_now && write_log) ? 16'd0 : log_q;
+
+  always_comb begin
+    log_next = log_base;
+    if (log_hold_valid) begin
+      if (log_base[0]) begin
+        log_next[15] = 1'b1;
+      end else begin
+        log_next = {log_hold_more, log_hold_entry, 1'b1};
+      end
+    end
+  end
+
   // control registers
   // A write to PARITY_INJECT wins over the clear by a use in the same edge.
   always_ff @(posedge axi_clk) begin
@@ -232,7 +252,7 @@ module ifu_axi_regs
       inject_instr_q <= 1'b0;
       inject_slot_q <= 3'd0;
       inject_tag_q <= 1'b0;
-      log_q <= 15'd0;
+      log_q <= 16'd0;
       walk_q <= 1'b0;
       clear_q <= 7'd0;
     end else begin
@@ -251,9 +271,7 @@ module ifu_axi_regs
           inject_tag_q <= 1'b0;
         end
       end
-      if (log_hold_valid) begin
-        log_q <= {log_hold_entry, 1'b1};
-      end
+      log_q <= log_next;
       walk_q <= write_now & write_walk;
       clear_q <= write_now ? write_clear : 7'd0;
     end
diff --git a/rtl/ifu_counters.sv b/rtl/ifu_counters.sv
index 94f6d4f..75d5b20 100644
--- a/rtl/ifu_counters.sv
+++ b/rtl/ifu_counters.sv
@@ -2,7 +2,8 @@
 //
 // Events are registered once before they are added, so no counter adder hangs off the late
 // signals that produce them. A clear from the register block wins over the event of its
-// cycle. A new log entry is held until the next axi_clk edge has taken it.
+// cycle. A new log entry is held until the next axi_clk edge has taken it, and an error that
+// comes while it waits only marks the hand-over, so that the log can keep the first entry.
 module ifu_counters
   import ifu_pkg::*;
 (
@@ -32,6 +33,7 @@ module ifu_counters
   output logic [31:0]  written,
 
   output logic         log_hold_valid,
+  output logic         log_hold_more,
   output logic [13:0]  log_hold_entry
 );
 
@@ -139,23 +141,35 @@ module ifu_counters
 
   // parity log hand-over
   logic         log_hold_q;
+  logic         log_more_q;
   logic [13:0]  log_entry_q;
+  logic         log_waiting;
+  // The entry is taken as in release 1.0 and then held while it waits, so that the late
+  // log_valid keeps its single gate before the registers. The keep holds that split.
+  (* keep *) logic [13:0]  log_entry_taken;
+
+  assign log_waiting = log_hold_q & ~axi_phase;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       log_hold_q <= 1'b0;
+      log_more_q <= 1'b0;
     end else begin
-      log_hold_q <= log_valid | (log_hold_q & ~axi_phase);
+      log_hold_q <= log_valid | log_waiting;
+      log_more_q <= log_waiting & (log_valid | log_more_q);
     end
   end
 
+  assign log_entry_taken = log_valid ? log_entry : log_entry_q;
+
   always_ff @(posedge clk) begin
-    if (log_valid) begin
-      log_entry_q <= log_entry;
+    if (!log_waiting) begin
+      log_entry_q <= log_entry_taken;
     end
   end
 
   assign log_hold_valid = log_hold_q;
+  assign log_hold_more = log_more_q;
   assign log_hold_entry = log_entry_q;
 
 endmodule
diff --git a/rtl/ifu_top.sv b/rtl/ifu_top.sv
index 379a275..bd8f9e2 100644
--- a/rtl/ifu_top.sv
+++ b/rtl/ifu_top.sv
@@ -463,6 +463,7 @@ module ifu_top
   logic [31:0]  hold_cycles;
   logic [31:0]  written;
   logic         log_hold_valid;
+  logic         log_hold_more;
   logic [13:0]  log_hold_entry;
 
   ifu_counters u_counters (
@@ -486,6 +487,7 @@ module ifu_top
     .hold_cycles    (hold_cycles),
     .written        (written),
     .log_hold_valid (log_hold_valid),
+    .log_hold_more  (log_hold_more),
     .log_hold_entry (log_hold_entry)
   );
 
@@ -532,6 +534,7 @@ module ifu_top
     .outstanding       (outstanding),
     .fetch_idle        (fetch_idle),
     .log_hold_valid    (log_hold_valid),
+    .log_hold_more     (log_hold_more),
     .log_hold_entry    (log_hold_entry),
     .parity_count      (parity_count),
     .groups            (groups),
