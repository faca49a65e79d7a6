Trial of a metal-only change on the slice of release 2.0: the banks' read registers are not
loaded in a flush cycle, whose group in the read stage is dropped at that edge.

diff -ruN sa/rtl/ifu_bank.sv sb/rtl/ifu_bank.sv
--- a/rtl/ifu_bank.sv
+++ b/rtl/ifu_bank.sv
@@ -148,9 +148,11 @@
   logic       read_clk;
   slot_word_t read_word [4];
 
+  // A group in the read stage of a flush cycle is dropped at its edge, so its words
+  // are not taken.
   ifu_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (read_valid),
+    .enable      (read_valid & !flush),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
