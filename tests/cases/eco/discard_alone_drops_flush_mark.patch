Deliberate test bug: a discard that retires alone clears the flush mark of the first record after a swap (review row E10)
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -326,7 +326,7 @@
         head_slot_q      <= head_slot_next_q;
         head_slot_next_q <= head_slot_plus2;
         committed_q      <= committed_one;
-        flush_next_q     <= flush_next_q & stalled_q;
+        flush_next_q     <= 1'b0;
       end
     end
   end
