Deliberate test bug: a discard that retires beside the next entry leaves the flush mark off that entry's record (review row E10)
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -446,7 +446,7 @@
 
   assign new_record1.address = address1;
   assign new_record1.size    = flags1.size;
-  assign new_record1.flush   = flush_next_q & stalled_q;
+  assign new_record1.flush   = 1'b0;
 
   // Order the new records by queue position parity, so that each position
   // loads from one source
