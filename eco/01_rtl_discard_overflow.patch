diff --git a/rtl/kalymnos_sou.sv b/rtl/kalymnos_sou.sv
index 9b3b165..0be19f7 100644
--- a/rtl/kalymnos_sou.sv
+++ b/rtl/kalymnos_sou.sv
@@ -207,6 +207,8 @@ module kalymnos_sou
   logic [STREAMS-1:0] stalled;
   logic [4:0]   context_id [STREAMS];
   logic [STREAMS-1:0] flush_request;
+  logic [STREAMS-1:0] overflow;
+  logic [STREAMS-1:0] overflow_clear;
   logic         commit_idle;
   stream_state_t state_out [STREAMS];
   logic         state_load;
@@ -690,6 +692,8 @@ module kalymnos_sou
     .stalled           (stalled),
     .context_id        (context_id),
     .flush_request     (flush_request),
+    .overflow          (overflow),
+    .overflow_clear    (overflow_clear),
     .swap_req          (swap_req),
     .swap_stream       (swap_stream),
     .swap_old_context  (swap_old_context),
@@ -941,6 +945,8 @@ module kalymnos_sou
     .head_seq         (head_seq),
     .read_seq         (read_seq),
     .field_error_set  (field_error_set),
+    .overflow         (overflow),
+    .overflow_clear   (overflow_clear),
     .clearing         (clearing),
     .preempt_busy     (preempt_busy),
     .hold             (hold),
diff --git a/rtl/sou_commit.sv b/rtl/sou_commit.sv
index 4a1719f..6b1a9a3 100644
--- a/rtl/sou_commit.sv
+++ b/rtl/sou_commit.sv
@@ -37,6 +37,8 @@ module sou_commit
   output logic [3:0]      stalled,
   output logic [4:0]      context_id [4],
   output logic [3:0]      flush_request,
+  output logic [3:0]      overflow,
+  input  logic [3:0]      overflow_clear,
 
   // Context swap with the tables
   output logic            swap_req,
@@ -147,7 +149,9 @@ module sou_commit
       .quiet            (quiet[s]),
       .state_load       (state_load & (state_load_stream == 2'(s))),
       .state_value      (state_load_value),
-      .state_reset      (state_reset)
+      .state_reset      (state_reset),
+      .overflow         (overflow[s]),
+      .overflow_clear   (overflow_clear[s])
     );
 
     // Walk the windows for a save
diff --git a/rtl/sou_commit_loop.sv b/rtl/sou_commit_loop.sv
index 9544423..d2f76dd 100644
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
@@ -88,7 +91,7 @@ module sou_commit_loop
   logic [31:0]     generated_q;
   logic [31:0]     remaining_q;
   logic            remaining_large_q;
-  logic            stalled_q;
+  logic            overflow_q;
   logic            swap_wanted_q;
   logic [4:0]      swap_context_q;
   logic            flush_next_q;
@@ -120,6 +123,8 @@ module sou_commit_loop
   logic [4:0]      pair_size;
   logic            retire0;
   logic            retire1;
+  logic            discard;
+  logic            kept0;
   logic            retire_one;
   logic            swap_start;
   logic [5:0]      bytes0;
@@ -197,8 +202,12 @@ module sou_commit_loop
   assign fit0      = remaining_large_q | (flags0.size <= remaining_q[5:2]);
   assign fit_pair  = remaining_large_q | (pair_size <= {1'b0, remaining_q[5:2]});
 
-  assign retire0    = active & match0 & fit0 & (queue_count_q != 3'd4);
+  // A head that does not fit still retires, alone and as a zero-byte record.
+  // The pair needs both entries to fit, so it never follows a discard.
+  assign retire0    = active & match0 & (queue_count_q != 3'd4);
   assign retire1    = retire0 & match1 & fit_pair & (queue_count_q <= 3'd2);
+  assign kept0      = retire0 & fit0;
+  assign discard    = retire0 & !fit0;
   assign retire_one = retire0 & !retire1;
   assign swap_start = active & flags0.valid & (flags0.context_id != context_q);
 
@@ -230,7 +239,7 @@ module sou_commit_loop
   // cycle later: the loop never reads them, and a swap or a save reads them
   // only after the loop has stood still for more than a cycle
   assign retired_bytes     = retire1 ? {pair_size, 2'b00} : (retire0 ? {1'b0, bytes0} : 7'd0);
-  assign retired_written   = {1'b0, retire0 & written0} + {1'b0, retire1 & written1};
+  assign retired_written   = {1'b0, kept0 & written0} + {1'b0, retire1 & written1};
   assign retired_generated = {1'b0, retire0} + {1'b0, retire1};
   assign head_seq_plus1  = head_seq_q + 16'd1;
   assign head_seq_plus2  = head_seq_q + 16'd2;
@@ -265,7 +274,6 @@ module sou_commit_loop
       head_slot_next_q <= 8'd1;
       context_q        <= 5'd0;
       committed_q      <= 32'd0;
-      stalled_q        <= 1'b0;
       swap_wanted_q    <= 1'b0;
       swap_context_q   <= 5'd0;
       flush_next_q     <= 1'b0;
@@ -275,7 +283,6 @@ module sou_commit_loop
       head_slot_q      <= state_value.head_slot;
       context_q        <= state_value.context_id;
       committed_q      <= state_value.committed;
-      stalled_q        <= state_value.stalled;
       swap_wanted_q    <= 1'b0;
       flush_next_q     <= 1'b0;
       settle_q         <= 2'd2;
@@ -297,22 +304,23 @@ module sou_commit_loop
         swap_context_q <= flags0.context_id;
       end
 
-      if (active) begin
-        stalled_q <= match0 & !fit0;
-      end
-
       if (retire1) begin
         head_seq_q       <= head_seq_plus2;
         head_slot_q      <= head_slot_plus2;
         head_slot_next_q <= head_slot_plus3;
         committed_q      <= committed_two;
         flush_next_q     <= 1'b0;
-      end else if (retire0) begin
+      end else if (kept0) begin
         head_seq_q       <= head_seq_plus1;
         head_slot_q      <= head_slot_next_q;
         head_slot_next_q <= head_slot_plus2;
         committed_q      <= committed_one;
         flush_next_q     <= 1'b0;
+      end else if (discard) begin
+        // Keep the offset, and the flush mark for the next written record
+        head_seq_q       <= head_seq_plus1;
+        head_slot_q      <= head_slot_next_q;
+        head_slot_next_q <= head_slot_plus2;
       end
     end
   end
@@ -401,7 +409,7 @@ module sou_commit_loop
       end else if (retire1) begin
         remaining_q       <= remaining_two;
         remaining_large_q <= remaining_large_two;
-      end else if (retire0) begin
+      end else if (kept0) begin
         remaining_q       <= remaining_one;
         remaining_large_q <= remaining_large_one;
       end
@@ -427,7 +435,7 @@ module sou_commit_loop
   assign address1           = {address1_low[6] ? address0_high_plus : address0[39:6], address1_low[5:0]};
 
   assign new_record0.address = address0;
-  assign new_record0.size    = flags0.size;
+  assign new_record0.size    = fit0 ? flags0.size : 4'd0;
   assign new_record0.flush   = flush_next_q;
 
   assign new_record1.address = address1;
@@ -508,15 +516,31 @@ module sou_commit_loop
   assign state.head_slot  = head_slot_q;
   assign state.read_slot  = read_slot_q;
   assign state.context_id = context_q;
-  assign state.stalled    = stalled_q;
+  assign state.stalled    = 1'b0;
   assign state.committed  = committed_q;
   assign state.pending    = pending_q;
   assign state.written    = written_q;
   assign state.generated  = generated_q;
 
-  assign quiet = (!flags0.valid | stalled_q) & !swap_wanted_q & (settle_q == 2'd0) & !size_written_q & !size_written_late_q & (queue_count_q == 3'd0);
+  assign quiet = !flags0.valid & !swap_wanted_q & (settle_q == 2'd0) & !size_written_q & !size_written_late_q & (queue_count_q == 3'd0);
+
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
 
   // Checks
+  assert property (@(posedge clk) disable iff (reset) discard |=> overflow_q)
+    else $error("overflow flag not set after a discard");
+
+  cover property (@(posedge clk) disable iff (reset) discard & overflow_clear);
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
