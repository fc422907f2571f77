Deliberate test bug: a discard clears the flush mark of the first record after a swap (review row E5)
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -321,6 +321,7 @@
         head_seq_q       <= head_seq_plus1;
         head_slot_q      <= head_slot_next_q;
         head_slot_next_q <= head_slot_plus2;
+        flush_next_q     <= 1'b0;
       end
     end
   end
