Deliberate test bug: a discard clears the flush mark of the first record after a swap (review row E5)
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
@@ -446,7 +446,7 @@
 
   assign new_record1.address = address1;
   assign new_record1.size    = flags1.size;
-  assign new_record1.flush   = flush_next_q & stalled_q;
+  assign new_record1.flush   = 1'b0;
 
   // Order the new records by queue position parity, so that each position
   // loads from one source
