Deliberate test bug: a clear wins over a discard of the same cycle (review row E3)
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -530,7 +530,7 @@
     if (reset) begin
       overflow_q <= 1'b0;
     end else begin
-      overflow_q <= discard | (overflow_q & !overflow_clear);
+      overflow_q <= (discard | overflow_q) & !overflow_clear;
     end
   end
 
