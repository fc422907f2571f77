Deliberate test bug: STATUS.STALLED reads 0 while a head waits for its discard
--- a/rtl/sou_regs.sv
+++ b/rtl/sou_regs.sv
@@ -165,7 +165,7 @@
       OFFSET_BASE_HI: stream_value = {24'b0, base[stream][33:26]};
       OFFSET_SIZE:    stream_value = size[stream];
       OFFSET_STRIDE:  stream_value = {stride[stream], 6'b0};
-      OFFSET_STATUS:  stream_value = {30'b0, field_error[stream], stalled[stream]};
+      OFFSET_STATUS:  stream_value = {30'b0, field_error[stream], 1'b0};
       OFFSET_HEAD:    stream_value = {read_seq[stream], head_seq[stream]};
       OFFSET_CONTEXT: stream_value = {27'b0, context_id[stream]};
       default:        stream_value = '0;
