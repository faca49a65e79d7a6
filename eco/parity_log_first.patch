diff --git a/model/ifu_model/parity_log.py b/model/ifu_model/parity_log.py
new file mode 100644
index 0000000..d325d3b
--- /dev/null
+++ b/model/ifu_model/parity_log.py
@@ -0,0 +1,44 @@
+"""PARITY_LOG of release 1.1 and its hand-over from the core clock, edge by edge."""
+
+from dataclasses import dataclass
+
+LOG_VALID = 1 << 0
+LOG_OVERFLOW = 1 << 15
+
+
+def log_entry(line_set, way, slot, tag):
+    """Bits 14:0 of PARITY_LOG for one error, valid set; the slot reads 0 for a tag error."""
+    return (line_set << 7) | (way << 5) | ((0 if tag else slot) << 2) | (int(tag) << 1) | LOG_VALID
+
+
+def hand_over_edge(count_edge, axi_edges):
+    """The axi_clk edge at which an error reaches the log: the first one after the clk edge
+    that ends the cycle in which it was counted."""
+    return min(edge for edge in axi_edges if edge > count_edge)
+
+
+@dataclass
+class ParityLog:
+    """The log at the rising edges of axi_clk. first_error False gives releases 1.0 and 1.0.1."""
+
+    value: int = 0
+    first_error: bool = True
+
+    def edge(self, errors=(), clear=False, axi_reset=False):
+        """One edge: the AXI reset, then a clearing write, then the errors handed over at the
+        edge in the order in which they were counted. Returns what a read whose address is
+        taken at this edge returns, the value before the edge."""
+        before = self.value
+        if axi_reset:
+            self.value = 0
+            return before
+        if clear and self.first_error:
+            self.value = 0
+        for entry in errors:
+            if not self.first_error:
+                self.value = entry
+            elif self.value & LOG_VALID:
+                self.value |= LOG_OVERFLOW
+            else:
+                self.value = entry
+        return before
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
diff --git a/tb/ifu_tb.sv b/tb/ifu_tb.sv
index f9451e0..9fa773f 100644
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -8,6 +8,16 @@ module ifu_tb;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam logic [63:0] FAULT_ADDRESS = 64'hFEED_0000_0000_1ABC;
   localparam int          WATCHDOG_CYCLES = 60000;
+  localparam logic [31:0] LOG_OVERFLOW = 32'h0000_8000;
+
+  // A line that misses at its group's compare takes its miss entry in the way-select cycle, which ends at
+  // edge 3 of a redirect's own group (specification, section Pipeline), and that is the cycle in which a
+  // tag error is counted. Its request is first seen on miss_valid two edges after that cycle ends, or at
+  // the edge after the request ahead of it transfers (interface, section Miss request and refill). The
+  // aimed parity runs place the count of L at edge 3 of their redirect and check both figures at the miss
+  // port (check_request_lag), so that a change of the lag fails there and does not move their aim.
+  localparam longint      COMPARE_EDGE = 3;
+  localparam longint      REQUEST_LAG = 2;
 
   // clock, and the delay after an edge at which the bench changes inputs
   real             period_ns;
@@ -200,6 +210,16 @@ module ifu_tb;
   // way of the last miss into a full set, for the round-robin check
   int              last_victim;
 
+  // clk edges that are rising edges of axi_clk
+  bit              axi_edge_at [longint unsigned];
+
+  // edges from the redirect to the count of L in a tag pair, measured by the first pair run
+  longint          pair_count_delay;
+  bit              pair_phase_seen [2];
+
+  // the edge that sampled the last redirect
+  longint unsigned redirect_edge;
+
   // phase output and reset order at the AXI port
   logic            phase_prev;
   bit              rst_n_prev;
@@ -215,8 +235,14 @@ module ifu_tb;
     aresetn_prev = 0;
     axi_edges_since_core_reset = 0;
     checks_on = 0;
+    pair_count_delay = -1;
+    pair_phase_seen = '{0, 0};
   end
 
+  always @(posedge clk)
+    if (axi_phase === 1'b1)
+      axi_edge_at[edge_count] = 1;
+
   always @(posedge clk) begin
     if (checks_on) begin
       if (!rst_n_prev && axi_phase !== 1'b0)
@@ -268,6 +294,7 @@ module ifu_tb;
     redir_addr = address;
     redir_countable = countable;
     @(posedge clk);
+    redirect_edge = edge_count;
     #(skew_ns);
     redir_valid = 1'b0;
     redir_countable = 1'b0;
@@ -486,6 +513,18 @@ module ifu_tb;
   //------------------------------------------------------------------
   // resets
 
+  // the bench side of the walk that follows a core reset
+  function automatic void expect_walk();
+    u_l2.walk_started();
+    walk_quiet_until = edge_count + 128 + 48;
+  endfunction
+
+  // an AXI reset leaves no way disabled and no fault armed
+  function automatic void expect_axi_reset();
+    u_l2.set_way_disable(4'h0);
+    u_l2.poison_armed = 0;
+  endfunction
+
   task automatic power_on();
     int axi_edges;
     rst_n = 1'b0;
@@ -509,8 +548,7 @@ module ifu_tb;
     end
     #(skew_ns);
     s_axi_aresetn = 1'b1;
-    u_l2.walk_started();
-    walk_quiet_until = edge_count + 128 + 48;
+    expect_walk();
     u_axi.axi_edge();
   endtask
 
@@ -1139,33 +1177,57 @@ module ifu_tb;
     last_victim = int'(only);
   endtask
 
+  // PARITY_LOG holding one error, overflow clear
+  function automatic logic [31:0] log_entry(input logic [63:0] line, input bit tag, input logic [2:0] slot,
+                                            input int way);
+    return {17'd0, line[12:5], 2'(way), tag ? 3'd0 : slot, tag, 1'b1};
+  endfunction
+
+  function automatic string log_text(input logic [31:0] log);
+    if (!log[0])
+      return $sformatf("empty, overflow %b", log[15]);
+    return $sformatf("%s set %02x way %0d%s, overflow %b", log[1] ? "tag" : "instruction", log[14:7], log[6:5],
+                     log[1] ? "" : $sformatf(" slot %0d", log[4:2]), log[15]);
+  endfunction
+
   // exact PARITY_LOG, slot field ignored for a tag error
-  task automatic expect_parity_log(input logic [63:0] line, input bit tag, input logic [2:0] slot, input int way,
-                                   input string what);
-    logic [31:0] log;
-    logic [31:0] expected;
+  function automatic void check_log(input logic [31:0] log, input logic [31:0] expected, input string what);
     logic [31:0] mask;
-    expected = {17'd0, line[12:5], 2'(way), tag ? 3'd0 : slot, tag, 1'b1};
-    mask = tag ? ~32'h1C : 32'hFFFF_FFFF;
-    reg_read(REG_PARITY_LOG, log);
+    mask = expected[1] ? ~32'h1C : 32'hFFFF_FFFF;
     if ((log & mask) !== (expected & mask))
-      fail($sformatf("edge %0d: %s: PARITY_LOG reads %08x (valid %b kind %b slot %0d way %0d set %02x), expected %08x (valid 1 kind %b%s way %0d set %02x)",
-                     edge_count, what, log, log[0], log[1], log[4:2], log[6:5], log[14:7], expected, tag,
-                     tag ? "" : $sformatf(" slot %0d", slot), way, line[12:5]));
+      fail($sformatf("edge %0d: %s: PARITY_LOG reads %08x (%s), expected %08x (%s)", edge_count, what, log,
+                     log_text(log), expected, log_text(expected)));
+  endfunction
+
+  task automatic expect_log(input logic [31:0] expected, input string what);
+    logic [31:0] log;
+    reg_read(REG_PARITY_LOG, log);
+    check_log(log, expected, what);
+  endtask
+
+  task automatic expect_parity_log(input logic [63:0] line, input bit tag, input logic [2:0] slot, input int way,
+                                   input string what, input bit overflow = 0);
+    expect_log(log_entry(line, tag, slot, way) | (overflow ? LOG_OVERFLOW : 32'd0), what);
+  endtask
+
+  // a write of any value empties the log
+  task automatic clear_log(input logic [31:0] data = 32'h0);
+    reg_write(REG_PARITY_LOG, data);
+    expect_log(0, $sformatf("a write of %08x to PARITY_LOG clears all 16 bits", data));
   endtask
 
-  // The line last injected is requested once, its error is the last one logged, and the count rises by
-  // counted, which is one for a single error.
+  // The line is requested once, the log read after a clear names its error as the first, and the count
+  // rises by counted, which is one for a single error. way -1 names the way last injected.
   task automatic check_parity_log(input logic [63:0] line, input bit tag, input logic [2:0] slot,
                                   input longint unsigned since, input int count_before, input string what,
-                                  input int counted = 1);
+                                  input int counted = 1, input bit overflow = 0, input int way = -1);
     logic [31:0] count;
     int asks;
     asks = u_l2.requests_for(line[42:5], since);
     if (asks != 1)
       fail($sformatf("edge %0d: %s: %0d requests for line %011x after the error, expected one (the parity miss)",
                      edge_count, what, asks, line));
-    expect_parity_log(line, tag, slot, int'(u_l2.poisoned_way), what);
+    expect_parity_log(line, tag, slot, (way < 0) ? int'(u_l2.poisoned_way) : way, what, overflow);
     reg_read(REG_PARITY_COUNT, count);
     if (int'(count) != count_before + counted)
       fail($sformatf("edge %0d: %s: PARITY_COUNT reads %0d, was %0d, expected %0d", edge_count, what, count,
@@ -1192,6 +1254,7 @@ module ifu_tb;
     logic [31:0] count;
     longint unsigned since;
     plant_error(line, tag, slot);
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
 
@@ -1228,6 +1291,7 @@ module ifu_tb;
     logic [31:0] count;
     longint unsigned since;
     plant_error(line, 1'b1, 3'd0);
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
 
@@ -1268,7 +1332,8 @@ module ifu_tb;
   // Bad tags on L and L+1, found by one compare of a group at offset 5. With both miss entries free,
   // L is counted in the compare cycle and L+1 a cycle later. With busy_line holding the other entry,
   // only L is counted and logged at first, and L+1 is counted by the replay. The refills are then
-  // returned busy_line first, or L first. Either way the count rises by two and the log ends with L+1.
+  // returned busy_line first, or L first. Either way the count rises by two, and the log, cleared
+  // before, keeps L with overflow set by L+1.
   task automatic count_tag_pair(input logic [63:0] line, input logic [63:0] busy_line, input bit line_first,
                                 input string what);
     logic [63:0] next;
@@ -1288,6 +1353,7 @@ module ifu_tb;
     plant_tag_alone(next);
     if (!u_l2.line_poisoned(line[42:5]) || !u_l2.line_poisoned(next[42:5]))
       fail($sformatf("setup: %s: lines %011x and %011x must both hold a tag fault", what, line, next));
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
 
@@ -1320,7 +1386,7 @@ module ifu_tb;
       cycles(10);
       reg_expect(REG_PARITY_COUNT, count + 2, 32'hFFFF_FFFF,
                  $sformatf("%s: L and L+1 counted at the compare and a cycle later", what));
-      expect_parity_log(next, 1'b1, 3'd0, int'(u_l2.poisoned_way), $sformatf("%s: L+1 logged last", what));
+      expect_parity_log(line, 1'b1, 3'd0, way_l, $sformatf("%s: L logged first, L+1 sets overflow", what), 1);
     end
     u_l2.release_all();
     u_l2.hold_new = 0;
@@ -1328,11 +1394,11 @@ module ifu_tb;
     park();
     settle();
 
-    asks = u_l2.requests_for(line[42:5], since);
+    asks = u_l2.requests_for(next[42:5], since);
     if (asks != 1)
       fail($sformatf("edge %0d: %s: %0d requests for line %011x after the error, expected one (the parity miss)",
-                     edge_count, what, asks, line));
-    check_parity_log(next, 1'b1, 3'd0, since, int'(count), what, 2);
+                     edge_count, what, asks, next));
+    check_parity_log(line, 1'b1, 3'd0, since, int'(count), what, 2, 1, way_l);
   endtask
 
   // A bad tag on one line of a group whose other line is a plain miss: both lines take a miss entry at
@@ -1358,6 +1424,7 @@ module ifu_tb;
     if (!u_l2.line_poisoned(bad[42:5]) || u_l2.find_way(plain[42:5]) >= 0)
       fail($sformatf("setup: %s: line %011x must hold a tag fault and line %011x must be missing", what, bad,
                      plain));
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
 
@@ -1380,6 +1447,279 @@ module ifu_tb;
     check_parity_log(bad, 1'b1, 3'd0, since, int'(count), what);
   endtask
 
+  // Three errors in one stream with no poll between them, an instruction error, a tag error and another
+  // instruction error: the cleared log keeps the first with overflow set, and the count takes all three.
+  // A write to PARITY_COUNT then leaves the log, and a write to PARITY_LOG empties it.
+  task automatic check_first_kept(input logic [63:0] line);
+    logic [63:0] lines [3];
+    bit          tags [3];
+    logic [2:0]  slots [3];
+    int          ways [3];
+    logic [31:0] first;
+    logic [31:0] count;
+    longint unsigned since;
+    lines = '{line, line + 64'h40, line + 64'h80};
+    tags = '{1'b0, 1'b1, 1'b0};
+    slots = '{3'd1, 3'd0, 3'd6};
+    for (int i = 0; i < 3; i++) begin
+      plant_error(lines[i], tags[i], slots[i]);
+      ways[i] = int'(u_l2.poisoned_way);
+    end
+    first = log_entry(lines[0], tags[0], slots[0], ways[0]);
+    clear_log();
+    reg_read(REG_PARITY_COUNT, count);
+    since = edge_count;
+
+    redirect(line);
+    run_to(line + 64'hC0, 3000);
+    park();
+    settle();
+    for (int i = 0; i < 3; i++)
+      if (u_l2.requests_for(lines[i][42:5], since) != 1)
+        fail($sformatf("edge %0d: burst: %0d requests for line %011x after its error, expected one", edge_count,
+                       u_l2.requests_for(lines[i][42:5], since), lines[i]));
+    expect_log(first | LOG_OVERFLOW, "three errors between polls: the first kept, overflow set");
+    reg_expect(REG_PARITY_COUNT, count + 3, 32'hFFFF_FFFF, "three errors between polls, each counted");
+
+    // the count clears alone
+    reg_write(REG_PARITY_COUNT, 32'h0000_0001);
+    reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, "PARITY_COUNT clears on a write");
+    expect_log(first | LOG_OVERFLOW, "a write to PARITY_COUNT leaves the log");
+    clear_log(32'hFFFF_FFFF);
+  endtask
+
+  // Bad tags on L and L+1, found by one compare of a group at offset 5 redirected from idle with both
+  // miss entries free: L is counted in the cycle that ends at edge c and L+1 one cycle later. The redirect
+  // is placed so that c ends an axi_clk cycle (shared: both handed over at c+2) or not (apart: L at c+1,
+  // L+1 at c+3), and one access is aimed at the hand-over edge of L (at_next 0) or of L+1:
+  //   AIM_READ        a read of PARITY_LOG whose address is taken at that edge
+  //   AIM_CLEAR       a write to PARITY_LOG taking effect at that edge, and a read taken at L+1's edge
+  //   AIM_AXI_RESET   s_axi_aresetn sampled low at that edge only, high at the next (h), and a read taken
+  //                   at the axi_clk edge after h
+  //   AIM_CORE_RESET  rst_n sampled low from c+2, apart only, with a read whose valid was seen at c+1 and
+  //                   whose address is taken at the first axi_clk edge after the reset
+  // c is edge 3 of the redirect, which ends the compare cycle in which L and L+1 take their miss entries.
+  // The first run, which aims nothing, measures the delay from the bench's lead to c for the others, and
+  // every run checks that L and L+1 are requested as the interface gives from c (check_request_lag).
+  typedef enum int {AIM_NONE, AIM_READ, AIM_CLEAR, AIM_AXI_RESET, AIM_CORE_RESET} aim_e;
+  typedef enum int {LOG_EMPTY, LOG_BEFORE, LOG_BEFORE_OVERFLOW, LOG_L, LOG_L_OVERFLOW, LOG_NEXT} log_expect_e;
+
+  function automatic void lag_error(input string message);
+    error_count++;
+    $error("miss request lag: %s", message);
+  endfunction
+
+  // The miss port against the interface's rule (section Miss request and refill): a line that takes its
+  // miss entry in the cycle that ends at edge t is first seen on miss_valid, with its miss_addr and
+  // miss_way, at edge t+2, or at the edge after the request ahead of it transfers if that is later. L and
+  // L+1 of a tag pair take theirs at edge taken, and L goes first. The L2 model logs the edge at which
+  // each request is first seen and the edge at which it transfers.
+  function automatic void check_request_lag(input logic [63:0] line, input longint taken,
+                                            input longint unsigned since, input string what);
+    logic [63:0] next;
+    longint      seen_l;
+    longint      seen_n;
+    longint      sent_l;
+    longint      due_n;
+    next = line + 64'h20;
+    seen_l = u_l2.shown_edge(line[42:5], since);
+    seen_n = u_l2.shown_edge(next[42:5], since);
+    sent_l = u_l2.request_edge(line[42:5], since);
+    due_n = (sent_l + 1 > taken + REQUEST_LAG) ? sent_l + 1 : taken + REQUEST_LAG;
+    if (seen_l != taken + REQUEST_LAG)
+      lag_error($sformatf("%s: line L %011x took its miss entry in the cycle that ends at edge %0d (edge %0d of its redirect) and was first seen on miss_valid at edge %0d, %0d edges later; the interface gives %0d (section Miss request and refill), and the aimed cases rest on it",
+                          what, line, taken, COMPARE_EDGE, seen_l, seen_l - taken, REQUEST_LAG));
+    if (seen_n != due_n)
+      lag_error($sformatf("%s: line L+1 %011x took its miss entry in the cycle that ends at edge %0d and was first seen on miss_valid at edge %0d; the interface gives edge %0d, %s",
+                          what, next, taken, seen_n, due_n,
+                          (due_n > taken + REQUEST_LAG) ? $sformatf("the edge after L's request transferred at %0d", sent_l)
+                                                        : $sformatf("%0d edges after its entry", REQUEST_LAG)));
+  endfunction
+
+  task automatic tag_pair_aimed(input logic [63:0] line, input bit shared, input aim_e aim, input bit at_next,
+                                input log_expect_e read_expected, input log_expect_e final_expected,
+                                input string what);
+    logic [63:0] next;
+    logic [31:0] entries [6];
+    logic [31:0] count;
+    logic [31:0] value;
+    logic [1:0]  response;
+    longint unsigned since;
+    longint      start;
+    longint      count_edge;
+    longint      target;
+    longint      read_edge;
+    longint      release_edge;
+    longint      taken;
+    longint      first_offset;
+    longint      second_offset;
+    longint      launch_offset;
+    longint      lead;
+    bit          observed_shared;
+
+    next = line + 64'h20;
+    if (u_l2.busy())
+      fail($sformatf("setup: %s: nothing may be outstanding", what));
+    if (aim != AIM_NONE && pair_count_delay < 0)
+      fail($sformatf("setup: %s: no pair run has measured the delay from the redirect to the count", what));
+    if (aim == AIM_CORE_RESET && shared)
+      fail($sformatf("setup: %s: the core reset case needs hand-over edges apart", what));
+    plant_error(line, 1'b1, 3'd0);
+    entries[LOG_L] = log_entry(line, 1'b1, 3'd0, int'(u_l2.poisoned_way));
+    plant_tag_alone(next);
+    entries[LOG_NEXT] = log_entry(next, 1'b1, 3'd0, int'(u_l2.poisoned_way));
+    entries[LOG_L_OVERFLOW] = entries[LOG_L] | LOG_OVERFLOW;
+    entries[LOG_EMPTY] = 0;
+    reg_read(REG_PARITY_LOG, entries[LOG_BEFORE]);
+    entries[LOG_BEFORE_OVERFLOW] = entries[LOG_BEFORE] | LOG_OVERFLOW;
+    reg_read(REG_PARITY_COUNT, count);
+    since = edge_count;
+    value = 'x;
+    response = OKAY;
+
+    // offsets from c
+    first_offset = shared ? 2 : 1;
+    second_offset = shared ? 2 : 3;
+    case (aim)
+      AIM_READ:       launch_offset = (at_next ? second_offset : first_offset) - 6;
+      AIM_CLEAR:      launch_offset = (at_next ? second_offset : first_offset) - 8;
+      AIM_AXI_RESET:  launch_offset = (at_next ? second_offset : first_offset) - 2;
+      AIM_CORE_RESET: launch_offset = -1;
+      default:        launch_offset = 0;
+    endcase
+
+    // redirect lead from an axi_clk edge
+    u_l2.hold_new = 1;
+    u_axi.axi_edge();
+    start = longint'(edge_count);
+    lead = 1;
+    if (pair_count_delay >= 0)
+      while ((((lead + pair_count_delay) % 2) == 0) != shared || lead + pair_count_delay + launch_offset < 0)
+        lead++;
+    count_edge = start + lead + pair_count_delay;
+    target = count_edge + (at_next ? second_offset : first_offset);
+    read_edge = -1;
+    release_edge = -1;
+
+    fork
+      begin
+        cycles(int'(lead - 1));
+        redirect(line + 64'h14);
+      end
+      begin
+        if (aim != AIM_NONE)
+          cycles(int'(count_edge + launch_offset - start));
+        case (aim)
+          AIM_READ: begin
+            reg_read(REG_PARITY_LOG, value);
+            read_edge = target;
+          end
+          AIM_CLEAR: begin
+            fork
+              reg_write(REG_PARITY_LOG, 32'h0000_8001);
+              begin
+                cycles(int'(second_offset + 2 - (at_next ? second_offset : first_offset)));
+                reg_read(REG_PARITY_LOG, value);
+              end
+            join
+            read_edge = count_edge + second_offset;
+            if (longint'(u_axi.last_write_edge) + 2 != target)
+              fail($sformatf("setup: %s: the clear took effect at edge %0d, aimed at %0d", what,
+                             u_axi.last_write_edge + 2, target));
+          end
+          AIM_AXI_RESET: begin
+            #(skew_ns);
+            s_axi_aresetn = 1'b0;
+            cycles(2);
+            #(skew_ns);
+            s_axi_aresetn = 1'b1;
+            expect_axi_reset();
+            u_axi.read(REG_PARITY_LOG, value, response, 1);
+            read_edge = target + 4;
+          end
+          AIM_CORE_RESET: begin
+            #(skew_ns);
+            fork
+              u_axi.read(REG_PARITY_LOG, value, response, 1);
+              begin
+                cycles(2);
+                #(skew_ns);
+                rst_n = 1'b0;
+                cycles(8);
+                #(skew_ns);
+                rst_n = 1'b1;
+                @(posedge clk);
+                release_edge = longint'(edge_count);
+                expect_walk();
+              end
+            join
+            read_edge = release_edge + 1;
+          end
+          default: ;
+        endcase
+      end
+    join
+
+    // L and L+1 take their miss entries in the compare cycle of the redirect's group
+    taken = longint'(redirect_edge) + COMPARE_EDGE;
+    if (pair_count_delay < 0) begin
+      count_edge = taken;
+      pair_count_delay = count_edge - (start + lead);
+    end
+    else if (taken != count_edge)
+      fail($sformatf("setup: %s: the redirect was sampled at edge %0d, so L was counted at %0d; aimed at %0d", what,
+                     redirect_edge, taken, count_edge));
+    if (read_edge >= 0) begin
+      if (longint'(u_axi.last_ar_edge) != read_edge)
+        fail($sformatf("setup: %s: the read address was taken at edge %0d, aimed at %0d", what, u_axi.last_ar_edge,
+                       read_edge));
+      if (response !== OKAY)
+        fail($sformatf("edge %0d: %s: read of PARITY_LOG answered %b", edge_count, what, response));
+      check_log(value, entries[read_expected], $sformatf("%s: read taken at edge %0d", what, read_edge));
+    end
+
+    // The core reset drops the requests, so only what the log kept shows where the reset fell. Its first
+    // edge, c+2, is the one at which L's request would be seen, and rst_n low holds miss_valid low.
+    if (aim == AIM_CORE_RESET) begin
+      if (u_l2.shown_edge(line[42:5], since) >= 0)
+        lag_error($sformatf("%s: line L %011x took its miss entry in the cycle that ends at edge %0d and was seen on miss_valid at edge %0d, before the core reset from edge %0d; the interface gives edge %0d",
+                            what, line, count_edge, u_l2.shown_edge(line[42:5], since), count_edge + 2,
+                            count_edge + REQUEST_LAG));
+      u_l2.hold_new = 0;
+      reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, $sformatf("%s: the core reset clears the count", what));
+      expect_log(entries[final_expected], $sformatf("%s: after the core reset", what));
+      wait_walk();
+      $display("parity: %s: L counted at edge %0d, core reset from edge %0d to %0d", what, count_edge,
+               count_edge + 2, release_edge);
+      return;
+    end
+
+    wait_request(line);
+    wait_request(next);
+    check_request_lag(line, count_edge, since, what);
+    observed_shared = axi_edge_at.exists(count_edge);
+    pair_phase_seen[observed_shared] = 1;
+    if (aim != AIM_NONE && observed_shared != shared)
+      fail($sformatf("setup: %s: L counted at edge %0d %s an axi_clk cycle", what, count_edge,
+                     observed_shared ? "ending" : "not ending"));
+    $display("parity: %s: L counted at edge %0d, requests of L and L+1 seen at %0d and %0d, hand-over %s", what,
+             count_edge, u_l2.shown_edge(line[42:5], since), u_l2.shown_edge(next[42:5], since),
+             observed_shared ? $sformatf("of both at %0d", count_edge + 2) :
+                               $sformatf("at %0d and %0d", count_edge + 1, count_edge + 3));
+
+    u_l2.release_all();
+    u_l2.hold_new = 0;
+    run_to(line + 64'h74, 2000);
+    park();
+    settle();
+    if (u_l2.requests_for(line[42:5], since) != 1 || u_l2.requests_for(next[42:5], since) != 1)
+      fail($sformatf("edge %0d: %s: lines %011x and %011x requested %0d and %0d times, expected once each",
+                     edge_count, what, line, next, u_l2.requests_for(line[42:5], since),
+                     u_l2.requests_for(next[42:5], since)));
+    expect_log(entries[final_expected], what);
+    reg_expect(REG_PARITY_COUNT, count + 2, 32'hFFFF_FFFF, $sformatf("%s: both errors counted", what));
+  endtask
+
   task automatic test_parity();
     longint unsigned since;
     logic [31:0] count;
@@ -1395,6 +1735,7 @@ module ifu_tb;
     u_l2.hold_new = 0;
     if (u_l2.poisoned_line != (64'h6200 >> 5))
       fail("setup: the injected refill was not line 6200");
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
     u_credit.set_all(CREDIT_RANDOM);
@@ -1411,6 +1752,7 @@ module ifu_tb;
     u_l2.release_line(64'h6A00 >> 5);
     settle();
     u_l2.hold_new = 0;
+    clear_log();
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
     redirect(64'h6914);
@@ -1441,6 +1783,7 @@ module ifu_tb;
         if (u_l2.poisoned_way != 2'(way))
           fail($sformatf("edge %0d: line %011x was refilled into way %0d with only way %0d enabled", edge_count,
                          line, u_l2.poisoned_way, way));
+        clear_log(32'(round) << 11);
         reg_read(REG_PARITY_COUNT, count);
         since = edge_count;
         redirect(as_next ? line - 64'h4 : line);
@@ -1461,6 +1804,7 @@ module ifu_tb;
     u_l2.release_line(64'h7200 >> 5);
     settle();
     u_l2.hold_new = 0;
+    clear_log(32'hFFFF_FFFF);
     reg_read(REG_PARITY_COUNT, count);
     since = edge_count;
     redirect(64'h7100);
@@ -1483,10 +1827,48 @@ module ifu_tb;
     count_tag_beside_miss(64'h1_B600, 1'b0, "bad tag on L, L+1 a plain miss");
     count_tag_beside_miss(64'h1_BA00, 1'b1, "L a plain miss, bad tag on L+1");
 
+    // bad tags on L and L+1 into a cleared log, shared hand-over edge or apart
+    clear_log();
+    tag_pair_aimed(64'h2_1000, 0, AIM_NONE, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair into a cleared log");
+    clear_log();
+    tag_pair_aimed(64'h2_1100, 1, AIM_NONE, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair into a cleared log, shared");
+    clear_log();
+    tag_pair_aimed(64'h2_1200, 0, AIM_READ, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair apart, read at L's hand-over");
+    clear_log();
+    tag_pair_aimed(64'h2_1300, 0, AIM_READ, 1, LOG_L, LOG_L_OVERFLOW, "pair apart, read at L+1's hand-over");
+
+    // the first error kept through a burst, and the next error after the clear
+    check_first_kept(64'h2_0400);
+    plant_error(64'h2_0800, 1'b0, 3'd4);
+    reg_read(REG_PARITY_COUNT, count);
+    since = edge_count;
+    redirect(64'h2_0800);
+    run_to(64'h2_0840, 2000);
+    park();
+    settle();
+    check_parity_log(64'h2_0800, 1'b0, 3'd4, since, int'(count), "the first error after the clear");
+    tag_pair_aimed(64'h2_1400, 1, AIM_READ, 0, LOG_BEFORE, LOG_BEFORE_OVERFLOW,
+                   "pair into a held log, read at the shared hand-over");
+
+    // clears at the hand-over edges
+    tag_pair_aimed(64'h2_1500, 1, AIM_CLEAR, 0, LOG_BEFORE, LOG_L_OVERFLOW, "clear at the shared hand-over");
+    tag_pair_aimed(64'h2_1600, 0, AIM_CLEAR, 0, LOG_L, LOG_L_OVERFLOW, "clear at L's hand-over");
+    tag_pair_aimed(64'h2_1700, 0, AIM_CLEAR, 1, LOG_BEFORE, LOG_NEXT, "clear at L+1's hand-over");
+
+    // AXI reset and core reset across the hand-over edges
+    tag_pair_aimed(64'h2_1800, 0, AIM_AXI_RESET, 0, LOG_NEXT, LOG_NEXT, "AXI reset at L's hand-over");
+    tag_pair_aimed(64'h2_1900, 1, AIM_AXI_RESET, 0, LOG_EMPTY, LOG_EMPTY, "AXI reset at the shared hand-over");
+    tag_pair_aimed(64'h2_1A00, 0, AIM_AXI_RESET, 1, LOG_EMPTY, LOG_EMPTY, "AXI reset at L+1's hand-over");
+    tag_pair_aimed(64'h2_1B00, 0, AIM_CORE_RESET, 0, LOG_L, LOG_L, "core reset between the hand-overs");
+    if (!pair_phase_seen[0] || !pair_phase_seen[1])
+      fail($sformatf("the tag pairs covered only the phase with hand-over edges %s",
+                     pair_phase_seen[1] ? "shared" : "apart"));
+
     // the count clears on a write
     reg_write(REG_PARITY_COUNT, 0);
     reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, "PARITY_COUNT clears on a write");
 
+    warm(64'h6100, 64'h6200);
     redirect(64'h6124);
     run_to(64'h6200, 200);
     park();
@@ -1572,6 +1954,20 @@ module ifu_tb;
     settle();
     reg_expect(REG_STATUS, 32'h8, 32'hF, "fetch idle after the access-fault group, nothing outstanding");
 
+    // writes to ID and STATUS are ignored, one to PARITY_LOG clears it
+    reg_write(REG_ID, 32'h0);
+    reg_expect(REG_ID, IFU_ID_VALUE, 32'hFFFF_FFFF, "a write to ID is ignored");
+    reg_write(REG_STATUS, 32'hF);
+    reg_expect(REG_STATUS, 32'h8, 32'hF, "a write to STATUS is ignored and starts no walk");
+    plant_error(64'h2_8400, 1'b0, 3'd5);
+    redirect(64'h2_8400);
+    run_to(64'h2_8440, 2000);
+    park();
+    settle();
+    expect_parity_log(64'h2_8400, 1'b0, 3'd5, int'(u_l2.poisoned_way), "the first error since the AXI reset");
+    reg_write(REG_PARITY_LOG, 32'h1234_5678);
+    expect_log(0, "a write to PARITY_LOG clears it");
+
     // counters against the port and the L2
     park();
     reg_write(REG_GROUPS, 0);
@@ -1676,8 +2072,7 @@ module ifu_tb;
         @(posedge clk);
         #(skew_ns);
         redir_valid = 1'b0;
-        u_l2.walk_started();
-        walk_quiet_until = edge_count + 128 + 48;
+        expect_walk();
         // a stray refill during the walk is taken and dropped
         strays = u_l2.strays_accepted;
         u_l2.inject_stray(8'h20, 2'd1, 64'h4400 >> 5);
@@ -1725,8 +2120,7 @@ module ifu_tb;
     #(skew_ns);
     s_axi_aresetn = 1'b1;
     ops_in_reset = int'(u_score.total_ops - ops_mark);
-    u_l2.set_way_disable(4'h0);
-    u_l2.poison_armed = 0;
+    expect_axi_reset();
     reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "first read after an AXI reset: CTRL back to 0");
     if (ops_in_reset == 0)
       fail("no ops dispatched during the AXI reset; fetch and dispatch must go on");
@@ -1756,8 +2150,7 @@ module ifu_tb;
     rst_n = 1'b1;
     @(posedge clk);
     walk_from = edge_count;
-    u_l2.walk_started();
-    walk_quiet_until = edge_count + 128 + 48;
+    expect_walk();
     do begin
       reg_read(REG_STATUS, status);
       if (!status[0] && u_axi.last_ar_edge < walk_from + 120)
diff --git a/tb/ifu_tb_axi.sv b/tb/ifu_tb_axi.sv
index e15db74..2671550 100644
--- a/tb/ifu_tb_axi.sv
+++ b/tb/ifu_tb_axi.sv
@@ -34,7 +34,10 @@ module ifu_tb_axi
   real             skew_ns;
   int              bready_delay;
   int              rready_delay;
+
+  // edges that took the last read address and the later half of the last write
   longint unsigned last_ar_edge;
+  longint unsigned last_write_edge;
   bit              write_open;
   bit              read_open;
 
@@ -43,6 +46,7 @@ module ifu_tb_axi
     bready_delay = 0;
     rready_delay = 0;
     last_ar_edge = 0;
+    last_write_edge = 0;
     write_open = 0;
     read_open = 0;
     awvalid = 1'b0;
@@ -106,6 +110,8 @@ module ifu_tb_axi
       b_taken = (bvalid === 1'b1) && bready;
       aw_taken = aw_sent && !aw_done && awvalid && awready === 1'b1;
       w_taken = w_sent && !w_done && wvalid && wready === 1'b1;
+      if ((aw_taken || w_taken) && (aw_taken || aw_done) && (w_taken || w_done))
+        last_write_edge = edge_count;
       if (b_taken)
         response = bresp;
       #(skew_ns);
diff --git a/tb/ifu_tb_l2.sv b/tb/ifu_tb_l2.sv
index 20debd0..407b1e8 100644
--- a/tb/ifu_tb_l2.sv
+++ b/tb/ifu_tb_l2.sv
@@ -41,6 +41,7 @@ module ifu_tb_l2
 
   request_t requests [$];
   logged_t  request_log [$];
+  logged_t  shown_log [$];
   int       presented;
 
   // settings
@@ -188,6 +189,22 @@ module ifu_tb_l2
     return way;
   endfunction
 
+  // edge of the first request for the line since an edge, or -1
+  function automatic longint request_edge(input logic [42:5] line, input longint unsigned since);
+    foreach (request_log[i])
+      if (request_log[i].line == line && request_log[i].at >= since)
+        return longint'(request_log[i].at);
+    return -1;
+  endfunction
+
+  // edge at which the first request for the line since an edge was first seen on miss_valid, or -1
+  function automatic longint shown_edge(input logic [42:5] line, input longint unsigned since);
+    foreach (shown_log[i])
+      if (shown_log[i].line == line && shown_log[i].at >= since)
+        return longint'(shown_log[i].at);
+    return -1;
+  endfunction
+
   function automatic void release_line(input logic [42:5] line);
     foreach (requests[i])
       if (requests[i].line == line && requests[i].held) begin
@@ -350,6 +367,10 @@ module ifu_tb_l2
       if ($isunknown({miss_valid, refill_ready}))
         fail($sformatf("edge %0d: miss_valid %b or refill_ready %b unknown", edge_count, miss_valid, refill_ready));
 
+      // a request first seen at this edge: none was shown at the edge before, or that one transferred there
+      if (miss_valid === 1'b1 && !pending_prev)
+        shown_log.push_back('{at: edge_count, line: miss_addr, way: miss_way});
+
       // a request once raised stays until taken
       if (pending_prev && !(miss_valid === 1'b1 && miss_addr == pending_line && miss_way == pending_way))
         fail($sformatf("edge %0d: miss request for line %011x way %0d was withdrawn or changed before miss_ready (now valid %b line %011x way %0d)",
diff --git a/tests/test_model.py b/tests/test_model.py
index 4a1fe51..5edd9d5 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -309,3 +309,78 @@ def test_random_region_covers_the_encodings(program):
     assert any(word & 3 != 3 for word in region)
     assert any(isa.pd_class(word) != isa.PD_ILLEGAL and op.illegal for word, op in zip(region, ops))
     assert sum(op.csr for op in ops) and sum(op.amo for op in ops) and sum(op.system for op in ops)
+
+
+# PARITY_LOG, release 1.1
+
+from ifu_model.parity_log import LOG_OVERFLOW, ParityLog, hand_over_edge, log_entry  # noqa: E402
+
+FIRST = log_entry(0x31, 1, 3, False)
+SECOND = log_entry(0x32, 2, 0, True)
+THIRD = log_entry(0x33, 3, 5, False)
+
+
+def test_log_keeps_the_first_error_of_a_burst():
+    log = ParityLog()
+    log.edge([FIRST])
+    log.edge([SECOND])
+    log.edge([THIRD])
+    assert log.value == FIRST | LOG_OVERFLOW
+
+
+def test_single_error_after_a_clear_has_no_overflow():
+    log = ParityLog(value=FIRST | LOG_OVERFLOW)
+    log.edge(clear=True)
+    assert log.value == 0
+    log.edge([SECOND])
+    assert log.value == SECOND
+
+
+def test_error_at_the_clearing_edge_is_logged_into_the_cleared_log():
+    log = ParityLog(value=FIRST)
+    assert log.edge([SECOND], clear=True) == FIRST
+    assert log.value == SECOND
+
+
+def test_two_errors_at_the_clearing_edge():
+    log = ParityLog(value=FIRST)
+    log.edge([SECOND, THIRD], clear=True)
+    assert log.value == SECOND | LOG_OVERFLOW
+
+
+@pytest.mark.parametrize("phase", [0, 1])
+def test_bad_tags_on_l_and_l_plus_1_in_either_phase(phase):
+    # axi_clk rises at every second clk edge; L is counted in the cycle that ends at edge 10
+    axi_edges = [edge for edge in range(4, 20) if edge % 2 == phase]
+    first, second = hand_over_edge(10, axi_edges), hand_over_edge(11, axi_edges)
+    assert second - first == (0 if phase == 0 else 2)
+    log = ParityLog()
+    reads = {}
+    for edge in axi_edges:
+        errors = [entry for entry, at in ((FIRST, first), (SECOND, second)) if at == edge]
+        reads[edge] = log.edge(errors)
+    assert log.value == FIRST | LOG_OVERFLOW
+    assert reads[first] == 0
+    assert reads[second] == (0 if phase == 0 else FIRST)
+
+
+def test_clear_between_the_hand_overs_leaves_the_second_alone():
+    log = ParityLog()
+    log.edge([FIRST])
+    log.edge([SECOND], clear=True)
+    assert log.value == SECOND
+
+
+def test_axi_reset_drops_the_error_of_its_edge():
+    log = ParityLog(value=FIRST)
+    log.edge([SECOND], axi_reset=True)
+    assert log.value == 0
+    log.edge([THIRD])
+    assert log.value == THIRD
+
+
+def test_release_1_0_keeps_the_last_error_and_ignores_a_write():
+    log = ParityLog(first_error=False)
+    log.edge([FIRST])
+    log.edge([SECOND], clear=True)
+    assert log.value == SECOND
