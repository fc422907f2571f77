diff --git a/rtl/kalymnos_sou.sv b/rtl/kalymnos_sou.sv
index 1fc6e0a..2565053 100644
--- a/rtl/kalymnos_sou.sv
+++ b/rtl/kalymnos_sou.sv
@@ -208,6 +208,8 @@ module kalymnos_sou
   logic [4:0]   context_id [STREAMS];
   logic [STREAMS-1:0] flush_request;
   logic [STREAMS-1:0] records_queued;
+  logic [STREAMS-1:0] overflow;
+  logic [STREAMS-1:0] overflow_clear;
   logic         commit_idle;
   stream_state_t state_out [STREAMS];
   logic         state_load;
@@ -692,6 +694,8 @@ module kalymnos_sou
     .context_id        (context_id),
     .flush_request     (flush_request),
     .records_queued    (records_queued),
+    .overflow          (overflow),
+    .overflow_clear    (overflow_clear),
     .swap_req          (swap_req),
     .swap_stream       (swap_stream),
     .swap_old_context  (swap_old_context),
@@ -944,6 +948,8 @@ module kalymnos_sou
     .head_seq         (head_seq),
     .read_seq         (read_seq),
     .field_error_set  (field_error_set),
+    .overflow         (overflow),
+    .overflow_clear   (overflow_clear),
     .clearing         (clearing),
     .preempt_busy     (preempt_busy),
     .hold             (hold),
diff --git a/rtl/sou_commit.sv b/rtl/sou_commit.sv
index 9fa7543..16be537 100644
--- a/rtl/sou_commit.sv
+++ b/rtl/sou_commit.sv
@@ -38,6 +38,8 @@ module sou_commit
   output logic [4:0]      context_id [4],
   output logic [3:0]      flush_request,
   output logic [3:0]      records_queued,
+  output logic [3:0]      overflow,
+  input  logic [3:0]      overflow_clear,
 
   // Context swap with the tables
   output logic            swap_req,
@@ -148,7 +150,9 @@ module sou_commit
       .quiet            (quiet[s]),
       .state_load       (state_load & (state_load_stream == 2'(s))),
       .state_value      (state_load_value),
-      .state_reset      (state_reset)
+      .state_reset      (state_reset),
+      .overflow         (overflow[s]),
+      .overflow_clear   (overflow_clear[s])
     );
 
     // Walk the windows for a save
@@ -160,7 +164,8 @@ module sou_commit
     assign stalled[s]       = state_out[s].stalled;
     assign context_id[s]    = state_out[s].context_id;
     assign swap_load[s]     = swap_ack & swap_busy_q & (swap_stream_q == 2'(s));
-    assign flush_request[s] = state_out[s].stalled & (queue_count[s] == 3'd0) & !stream_in_flight[s];
+    // A stall lasts only until the head is discarded, so it sends no line
+    assign flush_request[s] = 1'b0;
     assign records_queued[s] = (queue_count[s] != 3'd0) | stream_in_flight[s];
   end
 
diff --git a/rtl/sou_commit_loop.sv b/rtl/sou_commit_loop.sv
index 9544423..587f5b9 100644
--- a/rtl/sou_commit_loop.sv
+++ b/rtl/sou_commit_loop.sv
@@ -35,7 +35,10 @@ module sou_commit_loop
   output logic            quiet,
   input  logic            state_load,
   input  stream_state_t   state_value,
-  input  logic            state_reset
+  input  logic            state_reset,
+
+  output logic            overflow,
+  input  logic            overflow_clear
 );
 
   localparam logic [7:0] LAST_SLOT  = 8'(WINDOW_DEPTH - 1);
@@ -89,6 +92,7 @@ module sou_commit_loop
   logic [31:0]     remaining_q;
   logic            remaining_large_q;
   logic            stalled_q;
+  logic            overflow_q;
   logic            swap_wanted_q;
   logic [4:0]      swap_context_q;
   logic            flush_next_q;
@@ -115,11 +119,13 @@ module sou_commit_loop
   logic            active;
   logic            match0;
   logic            match1;
+  (* keep *) logic [3:0] size0;   // kept: the point that the ECO stage rectifies
   logic            fit0;
   logic            fit_pair;
-  logic [4:0]      pair_size;
+  (* keep *) logic [4:0] pair_size;   // kept: the second point, the head's size added to the next entry's
   logic            retire0;
   logic            retire1;
+  logic            discard;
   logic            retire_one;
   logic            swap_start;
   logic [5:0]      bytes0;
@@ -141,6 +147,7 @@ module sou_commit_loop
   logic [31:0]     remaining_two;
   logic            remaining_large_one;
   logic            remaining_large_two;
+  logic [4:0]      retired_pair_size;
   logic [6:0]      retired_bytes;
   logic [1:0]      retired_written;
   logic [1:0]      retired_generated;
@@ -192,18 +199,23 @@ module sou_commit_loop
   assign match0 = flags0.valid & (flags0.context_id == context_q);
   assign match1 = flags1.valid & (flags1.context_id == context_q);
 
+  // Discard the head one cycle after it failed the space check: with the
+  // stalled flag set it is judged and recorded as a zero-byte entry
+  assign size0 = stalled_q ? 4'd0 : flags0.size;
+
   // Compare words against the registered space, which is exact below 64 bytes
-  assign pair_size = {1'b0, flags0.size} + {1'b0, flags1.size};
-  assign fit0      = remaining_large_q | (flags0.size <= remaining_q[5:2]);
+  assign pair_size = {1'b0, size0} + {1'b0, flags1.size};
+  assign fit0      = remaining_large_q | (size0 <= remaining_q[5:2]);
   assign fit_pair  = remaining_large_q | (pair_size <= {1'b0, remaining_q[5:2]});
 
   assign retire0    = active & match0 & fit0 & (queue_count_q != 3'd4);
   assign retire1    = retire0 & match1 & fit_pair & (queue_count_q <= 3'd2);
   assign retire_one = retire0 & !retire1;
+  assign discard    = retire0 & stalled_q;
   assign swap_start = active & flags0.valid & (flags0.context_id != context_q);
 
-  assign bytes0   = {flags0.size, 2'b00};
-  assign written0 = flags0.size != 4'd0;
+  assign bytes0   = {size0, 2'b00};
+  assign written0 = size0 != 4'd0;
   assign written1 = flags1.size != 4'd0;
 
   // Offsets: add below bit 7 and select the upper part by the carry
@@ -228,8 +240,10 @@ module sou_commit_loop
   // Counters, head sequence and head slots
   // Bytes and entries retired, added to the pending offset and the counts one
   // cycle later: the loop never reads them, and a swap or a save reads them
-  // only after the loop has stood still for more than a cycle
-  assign retired_bytes     = retire1 ? {pair_size, 2'b00} : (retire0 ? {1'b0, bytes0} : 7'd0);
+  // only after the loop has stood still for more than a cycle. A discarded
+  // head still adds its own size to the pending offset.
+  assign retired_pair_size = {1'b0, flags0.size} + {1'b0, flags1.size};
+  assign retired_bytes     = retire1 ? {retired_pair_size, 2'b00} : (retire0 ? {1'b0, flags0.size, 2'b00} : 7'd0);
   assign retired_written   = {1'b0, retire0 & written0} + {1'b0, retire1 & written1};
   assign retired_generated = {1'b0, retire0} + {1'b0, retire1};
   assign head_seq_plus1  = head_seq_q + 16'd1;
@@ -312,7 +326,7 @@ module sou_commit_loop
         head_slot_q      <= head_slot_next_q;
         head_slot_next_q <= head_slot_plus2;
         committed_q      <= committed_one;
-        flush_next_q     <= 1'b0;
+        flush_next_q     <= flush_next_q & stalled_q;
       end
     end
   end
@@ -427,12 +441,12 @@ module sou_commit_loop
   assign address1           = {address1_low[6] ? address0_high_plus : address0[39:6], address1_low[5:0]};
 
   assign new_record0.address = address0;
-  assign new_record0.size    = flags0.size;
+  assign new_record0.size    = size0;
   assign new_record0.flush   = flush_next_q;
 
   assign new_record1.address = address1;
   assign new_record1.size    = flags1.size;
-  assign new_record1.flush   = 1'b0;
+  assign new_record1.flush   = flush_next_q & stalled_q;
 
   // Order the new records by queue position parity, so that each position
   // loads from one source
@@ -516,7 +530,28 @@ module sou_commit_loop
 
   assign quiet = (!flags0.valid | stalled_q) & !swap_wanted_q & (settle_q == 2'd0) & !size_written_q & !size_written_late_q & (queue_count_q == 3'd0);
 
+  // Overflow flag, where a discard wins over a clear in the same cycle
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_q <= 1'b0;
+    end else begin
+      overflow_q <= discard | (overflow_q & !overflow_clear);
+    end
+  end
+
+  assign overflow = overflow_q;
+
   // Checks
+  assert property (@(posedge clk) disable iff (reset) discard |=> overflow_q)
+    else $error("overflow flag not set after a discard");
+
+  assert property (@(posedge clk) disable iff (reset) (stalled_q & active & (queue_count_q != 3'd4)) |-> discard)
+    else $error("stalled head not discarded in an active cycle with room in the queue");
+
+  cover property (@(posedge clk) disable iff (reset) discard & overflow_clear);
+
+  cover property (@(posedge clk) disable iff (reset) discard & retire1);
+
   assert property (@(posedge clk) disable iff (reset) queue_pop_enable |-> ({1'b0, queue_pop} <= queue_count_q))
     else $error("commit queue popped below empty");
 
diff --git a/rtl/sou_regs.sv b/rtl/sou_regs.sv
index 7c7b653..69411c3 100644
--- a/rtl/sou_regs.sv
+++ b/rtl/sou_regs.sv
@@ -28,6 +28,8 @@ module sou_regs
   input  logic [SEQ_W-1:0]  head_seq [STREAMS],
   input  logic [SEQ_W-1:0]  read_seq [STREAMS],
   input  logic [STREAMS-1:0] field_error_set,
+  input  logic [STREAMS-1:0] overflow,
+  output logic [STREAMS-1:0] overflow_clear,
   input  logic              clearing,
   input  logic              preempt_busy,
   input  logic              hold,
@@ -41,7 +43,7 @@ module sou_regs
   input  logic              host_error
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5055_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5055_0002;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -87,6 +89,9 @@ module sou_regs
   assign read = core_req & !core_write;
   assign table_read = read & (core_addr == ADDR_TBL_DATA_LO);
 
+  // Clear the loops' overflow flags in the cycle that performs the write
+  assign overflow_clear = {STREAMS{write & (core_addr == ADDR_OVERFLOW)}} & core_wdata[STREAMS-1:0];
+
   // Refuse table reads while the tables belong to the clear or to preemption
   assign table_refused = clearing | preempt_busy;
 
@@ -178,7 +183,7 @@ module sou_regs
         ADDR_CTRL:        read_value = {31'b0, enable};
         ADDR_GSTATUS:     read_value = {29'b0, hold, preempt_busy, clearing};
         ADDR_TBL_SEL:     read_value = {23'b0, table_select};
-        ADDR_OVERFLOW:    read_value = '0;
+        ADDR_OVERFLOW:    read_value = {{(32-STREAMS){1'b0}}, overflow};
         ADDR_TBL_DATA_HI: read_value = table_high;
         default:          read_value = '0;
       endcase
