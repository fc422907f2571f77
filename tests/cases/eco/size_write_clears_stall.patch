Deliberate test bug: a SIZE write clears the stalled flag of a head that failed its check in w + 1, which is then written (review row E12)
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -313,6 +313,8 @@
 
       if (active) begin
         stalled_q <= match0 & !fit0;
+      end else if (size_written_q) begin
+        stalled_q <= 1'b0;
       end
 
       if (retire1) begin
