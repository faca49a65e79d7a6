deliberate test bug: the parity log keeps the last error again, as releases 1.0 and 1.0.1 do,
and never sets overflow

--- a/build/eco/src/rtl/ifu_axi_regs.sv	2026-12-21 15:58:12.929398359 +0000
+++ b/build/eco/src/rtl/ifu_axi_regs.sv	2026-12-21 15:58:13.321101448 +0000
@@ -236,11 +236,7 @@
   always_comb begin
     log_next = log_base;
     if (log_hold_valid) begin
-      if (log_base[0]) begin
-        log_next[15] = 1'b1;
-      end else begin
-        log_next = {log_hold_more, log_hold_entry, 1'b1};
-      end
+      log_next = {1'b0, log_hold_entry, 1'b1};
     end
   end
 
