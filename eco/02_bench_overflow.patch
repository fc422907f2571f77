diff --git a/tb/README.rst b/tb/README.rst
index 7c92086..95c2199 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,7 +25,7 @@ File                            Contents
 ==============================  ==================================================
 ``tb_kalymnos_sou.sv``          Top: the design, the front ends, memory and bus
 ``tb_kalymnos_sou_checks.svh``  Clocks, resets, port rules, sideband, helpers
-``tb_kalymnos_sou_tests.svh``   The twelve bench runs and ``stall_flush``
+``tb_kalymnos_sou_tests.svh``   The twelve bench runs
 ``sou_ref_model.sv``            Package ``sou_ref_pkg``: model, image, memory,
                                 random source
 ``sou_tb_producers.sv``         Eight front ends that keep the window-base rule
@@ -44,70 +44,7 @@ Each run is selected with ``+test=NAME``, prints its phases as it goes and
 ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first error. A watchdog
 ends a run that hangs.
 
-=================  ===========================================================
-Run                What it covers
-=================  ===========================================================
-``smoke``          Both resets, the table clear, register reset values and a
-                   few writes of every stream through every port, then one
-                   write into every slot of every stream at the pipeline's
-                   latency
-``sustained``      The throughput workload of the interface specification.
-                   Prints ``FIGURE bytes_per_kcycle N`` and fails below
-                   64,000
-``random``         Random ports, byte counts, zero-byte writes, field errors,
-                   contexts and arrival order, front ends that lag the base,
-                   head writes of four streams at two and at three ports,
-                   two runs of one stream with a short gap that must share
-                   their lines, two streams read side by side, and the
-                   arbitration order against a model of the grants
-``wrap``           A resume of an image near the end of the sequence range,
-                   with entries already in the window, then traffic across the
-                   16-bit wrap and the window wrap on every stream, and a save
-``contexts``       Context changes in every stream, adjacent and at the window
-                   wrap, with ``CONTEXT`` and table words read after swaps
-``stall``          One stream at its buffer end while the others run, a
-                   ``SIZE`` that does not release it and one that does, and a
-                   stall on the return to a full context, then the twelve
-                   trials of ``stall_flush``
-``preempt``        A save in mid-traffic with writes waiting at the ports, a
-                   new job, its save, a resume of the first job, a resume of
-                   the second while the first runs, register access meanwhile
-``preempt_stall``  A save during a buffer-end stall, the resume, the resize,
-                   then saves whose request edge brings new writes, one of
-                   them behind full port buffers, each with its resume
-``axi_errors``     Back-pressure on every channel, reordered responses, error
-                   responses on commit writes, a save and a resume
-``registers``      Reset values, every register, reserved bits, unmapped
-                   addresses, size and alignment errors, idle and foreign
-                   transfers, write-one-to-clear, access during a save and a
-                   resume, a save that waits for ``ENABLE``
-``core_reset``     The core reset alone in mid-traffic and during a save, with
-                   an access pending, a register access, a producer write and a
-                   sideband request in the first cycle after it, then both
-                   resets together after an odd access count
-``fabric_reset``   The fabric reset alone, six times in mid-traffic, after odd
-                   and even access counts and with an access pending, with
-                   transfers from the first, second and third cycle after it
-=================  ===========================================================
-
-The bench holds twelve runs at most, so the trials of one more run also go
-into ``stall`` (review row L8 in ``doc/design_review.rst``). The run itself
-is left out of ``design.json`` and runs the trials alone from reset:
-
-=================  ===========================================================
-Run                What it covers
-=================  ===========================================================
-``stall_flush``    Twelve buffer-end stalls that begin while the last writes
-                   committed before them are still being read, seven on a
-                   quiet unit and five beside writes of the other streams.
-                   From the first commit of each run of writes to
-                   the release, every line of the stream must be written at
-                   most once, so the stall's flush carries every byte
-                   committed before it. Prints ``stall_flush: FAIL`` with each
-                   line written twice, and ``stall_flush: PASS`` when there is
-                   none
-=================  ===========================================================
-
+======================  ====================================================
 Plusargs
 --------
 
@@ -130,20 +67,13 @@ that the two edges seldom meet.
 Running
 -------
 
-``make bench`` builds the testbench through the sign-off command and runs all
-twelve runs (``design.json`` lists them). To run one run in the four-state
+This copy of the testbench belongs to the next stepping (``make eco-source``
+writes it). ``make eco-bench`` builds it through the sign-off command and
+runs all twelve runs (``eco/design.json`` lists them). To run one run in the four-state
 simulator, give it ``tb/files.f`` with top ``tb_kalymnos_sou`` and the
 plusargs, as ``tools/flow.mk`` shows. Every run together takes about
 20 seconds.
 
-``make stall-flush`` runs ``stall_flush`` alone in the four-state simulator,
-prints ``stall-flush: PASS`` or ``stall-flush: FAIL``, and exits non-zero on
-a fail. Its trials run in the bench and in CI as part of ``stall``.
-``make stall-idle-flush`` runs ``stall_idle_flush`` in the same way. It holds
-the last record of a stalled run behind twelve writes of each other stream,
-fails on the design as it is (``doc/design_review.rst``, row L9) and stays
-outside the bench as a listed miss.
-
 The testbench sets its own ``WINDOW_DEPTH`` to the design's default of 192,
 because the front ends and the save image depend on it and the bench may not
 read the design's parameter. Change both together.
diff --git a/tb/sou_ref_model.sv b/tb/sou_ref_model.sv
index 2700c24..55cdaf7 100644
--- a/tb/sou_ref_model.sv
+++ b/tb/sou_ref_model.sv
@@ -52,6 +52,7 @@ package sou_ref_pkg;
     logic [39:0] address;
     logic [5:0] bytes;
     logic [15:0] seq;
+    logic [4:0] context_id;
     logic [255:0] data;
   } chunk_t;
 
@@ -199,6 +200,10 @@ package sou_ref_pkg;
     sou_job job;
     bit field_flag [STREAMS];
 
+    // overflow flags, and streams whose head write waits to be judged
+    bit overflow_flag [STREAMS];
+    bit judge_held [STREAMS];
+
     // bytes committed but not yet seen on AXI, per stream
     chunk_t expected [STREAMS][$];
     int front_taken [STREAMS];
@@ -223,6 +228,9 @@ package sou_ref_pkg;
     longint unsigned bytes_checked;
     longint unsigned save_lines_total;
     int stalls_seen;
+    int discards_seen;
+    int stream_discards [STREAMS];
+    int mixed_context_lines [STREAMS];
     int swaps_seen;
     int stream_writes [STREAMS];
     int stream_lines [STREAMS][bit [33:0]];
@@ -236,7 +244,12 @@ package sou_ref_pkg;
         stride[s] = '0;
         field_flag[s] = 1'b0;
         front_taken[s] = 0;
+        overflow_flag[s] = 1'b0;
+        judge_held[s] = 1'b0;
+        stream_discards[s] = 0;
+        mixed_context_lines[s] = 0;
       end
+      discards_seen = 0;
       preempt_active = 1'b0;
       preempt_op = 1'b0;
       preempt_base = '0;
@@ -264,6 +277,8 @@ package sou_ref_pkg;
         expected[s].delete();
         front_taken[s] = 0;
         field_flag[s] = 1'b0;
+        overflow_flag[s] = 1'b0;
+        judge_held[s] = 1'b0;
         base[s] = '0;
         size[s] = '0;
         stride[s] = '0;
@@ -346,24 +361,33 @@ package sou_ref_pkg;
         end
         v = job.live[s][c];
         room = (size[s] > v.committed) ? size[s] - v.committed : 32'd0;
+
+        // A write that crosses the buffer end is discarded when it leaves the head
         if (32'(n) > room) begin
-          if (!job.stalled[s]) begin
-            stalls_seen++;
+          if (judge_held[s]) begin
+            break;
+          end
+          overflow_flag[s] = 1'b1;
+          discards_seen++;
+          stream_discards[s]++;
+          if (debug) begin
+            $display("cycle %0d: stream %0d discards sequence %0d, %0d bytes at committed %0d of %0d", core_cycle, s,
+                     w.seq, n, v.committed, size[s]);
+          end
+          v.pending = v.pending + 32'(n);
+          v.generated = v.generated + 1;
+        end else begin
+          if (n > 0) begin
+            expected[s].push_back('{
+              address: base[s] + 40'(c) * 40'(stride[s]) + 40'(v.committed),
+              bytes: 6'(n), seq: w.seq, context_id: w.context_id, data: w.data});
+          end
+          v.committed = v.committed + 32'(n);
+          v.pending = v.pending + 32'(n);
+          v.generated = v.generated + 1;
+          if (n > 0) begin
+            v.written = v.written + 1;
           end
-          job.stalled[s] = 1'b1;
-          break;
-        end
-        job.stalled[s] = 1'b0;
-        if (n > 0) begin
-          expected[s].push_back('{
-            address: base[s] + 40'(c) * 40'(stride[s]) + 40'(v.committed),
-            bytes: 6'(n), seq: w.seq, data: w.data});
-        end
-        v.committed = v.committed + 32'(n);
-        v.pending = v.pending + 32'(n);
-        v.generated = v.generated + 1;
-        if (n > 0) begin
-          v.written = v.written + 1;
         end
         job.live[s][c] = v;
         job.entries.delete(k);
@@ -416,6 +440,7 @@ package sou_ref_pkg;
       logic [39:0] address;
       logic [7:0] value;
       int offset;
+      int first_context;
       if (debug) begin
         $display("cycle %0d: stream %0d writes line %h strobes %h", core_cycle, s, {line, 6'b0}, strobe);
       end
@@ -423,6 +448,7 @@ package sou_ref_pkg;
       stream_lines[s][line] = stream_lines[s].exists(line) ? stream_lines[s][line] + 1 : 1;
       count = $countones(strobe);
       seen = '0;
+      first_context = -1;
       if (count == 0) begin
         tb_note($sformatf("stream %0d write to line %h has no strobe set", s, {line, 6'b0}));
       end
@@ -437,6 +463,12 @@ package sou_ref_pkg;
           return;
         end
         chunk = expected[s][0];
+        if (first_context < 0) begin
+          first_context = int'(chunk.context_id);
+        end else if (first_context != int'(chunk.context_id) && first_context >= 0) begin
+          mixed_context_lines[s]++;
+          first_context = -2;
+        end
         address = chunk.address + 40'(front_taken[s]);
         value = chunk.data[8*front_taken[s] +: 8];
         offset = int'(address[5:0]);
@@ -706,6 +738,9 @@ package sou_ref_pkg;
           tb_error($sformatf("resume from %h, where no image was saved", preempt_base));
         end else begin
           job = saved_jobs[longint'(preempt_base)].copy();
+          for (int s = 0; s < STREAMS; s++) begin
+            advance(s);
+          end
         end
       end
     endfunction
@@ -719,6 +754,23 @@ package sou_ref_pkg;
       return {30'b0, field_flag[s], job.stalled[s]};
     endfunction
 
+    function logic [31:0] overflow_register();
+      logic [31:0] value;
+      value = '0;
+      for (int s = 0; s < STREAMS; s++) begin
+        value[s] = overflow_flag[s];
+      end
+      return value;
+    endfunction
+
+    function void clear_overflow(logic [31:0] bits);
+      for (int s = 0; s < STREAMS; s++) begin
+        if (bits[s]) begin
+          overflow_flag[s] = 1'b0;
+        end
+      end
+    endfunction
+
     function logic [31:0] context_register(int s);
       return {27'b0, job.context_id[s]};
     endfunction
diff --git a/tb/tb_kalymnos_sou.sv b/tb/tb_kalymnos_sou.sv
index ef51f0e..c0f7f3b 100644
--- a/tb/tb_kalymnos_sou.sv
+++ b/tb/tb_kalymnos_sou.sv
@@ -9,7 +9,7 @@ module tb_kalymnos_sou;
   // The design is built with its default depth, and the front ends must match it
   localparam int WINDOW_DEPTH = 192;
 
-  localparam logic [31:0] ID_VALUE = 32'h5055_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5055_0002;
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
   localparam logic [11:0] REG_GSTATUS = 12'h008;
diff --git a/tb/tb_kalymnos_sou_checks.svh b/tb/tb_kalymnos_sou_checks.svh
index 39fd50d..a427534 100644
--- a/tb/tb_kalymnos_sou_checks.svh
+++ b/tb/tb_kalymnos_sou_checks.svh
@@ -452,6 +452,8 @@
       if (data[0]) begin
         enable_possible = 1'b1;
       end
+    end else if (address == REG_OVERFLOW) begin
+      model.clear_overflow(data);
     end else if (address == REG_TBL_SEL) begin
       tbl_sel_shadow = data[8:0];
     end else if (address >= 12'h100 && address < 12'h200) begin
@@ -547,6 +549,7 @@
       return 1'b1;
     end
     if (address == REG_OVERFLOW) begin
+      value = model.overflow_register();
       return 1'b1;
     end
     if (address == REG_TBL_SEL) begin
@@ -833,11 +836,23 @@
     end
   endfunction
 
+  // A discard leaves nothing on AXI and comes a cycle after the failed space check, so the
+  // loop can still be discarding after the model: wait for the window base of every stream
+  // that has discarded to reach the model's head
+  function automatic bit discards_behind();
+    for (int s = 0; s < STREAMS; s++) begin
+      if (model.stream_discards[s] != 0 && prodw_window_base[16*s +: 16] != model.job.head_seq[s]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // Let the front ends empty their lists and the unit write every committed byte
   task automatic drain(int limit = 20000);
     longint start;
     start = core_cycle;
-    while (u_producers.remaining() != 0 || model.all_expected_bytes() != 0 || !u_axi.idle()) begin
+    while (u_producers.remaining() != 0 || model.all_expected_bytes() != 0 || !u_axi.idle() || discards_behind()) begin
       @(negedge core_clk);
       if (core_cycle - start > limit) begin
         tb_error($sformatf("not drained after %0d cycles: %0d writes at the front ends, %0d bytes expected (%0d %0d %0d %0d), slave idle %0d",
@@ -853,7 +868,7 @@
     longint start;
     u_producers.set_paused(1'b1);
     start = core_cycle;
-    while (u_producers.presenting() != 0 || model.all_expected_bytes() != 0 || !u_axi.idle()) begin
+    while (u_producers.presenting() != 0 || model.all_expected_bytes() != 0 || !u_axi.idle() || discards_behind()) begin
       @(negedge core_clk);
       if (core_cycle - start > limit) begin
         tb_error($sformatf("not quiet after %0d cycles: %0d presented, %0d bytes expected", limit,
@@ -877,7 +892,7 @@
       check_stream_registers(s);
     end
     void'(model.compare_memory(memory));
-    tb_note($sformatf("stalls %0d, context swaps %0d, save lines %0d, AXI data before address %0d, address before data %0d, error responses %0d",
-                      model.stalls_seen, model.swaps_seen, model.save_lines_total, u_axi.data_before_address,
+    tb_note($sformatf("discards %0d, stalls %0d, context swaps %0d, save lines %0d, AXI data before address %0d, address before data %0d, error responses %0d",
+                      model.discards_seen, model.stalls_seen, model.swaps_seen, model.save_lines_total, u_axi.data_before_address,
                       u_axi.address_before_data, u_axi.errors_given));
   endtask
diff --git a/tb/tb_kalymnos_sou_tests.svh b/tb/tb_kalymnos_sou_tests.svh
index 83338a3..4190a65 100644
--- a/tb/tb_kalymnos_sou_tests.svh
+++ b/tb/tb_kalymnos_sou_tests.svh
@@ -446,19 +446,6 @@
     end
   endtask
 
-  task automatic wait_stalled(int s, int limit = 5000);
-    longint start;
-    start = core_cycle;
-    while (!(model.job.stalled[s] && model.expected_bytes(s) == 0)) begin
-      cycles(1);
-      if (core_cycle - start > limit) begin
-        tb_error($sformatf("stream %0d not stalled with its bytes written after %0d cycles (model stalled %0d, %0d bytes expected)",
-                           s, limit, model.job.stalled[s], model.expected_bytes(s)));
-        break;
-      end
-    end
-  endtask
-
   // Stop the front ends once hold is up, so that a write can still be presented in its first cycle
   task automatic pause_after_hold();
     while (preempt_phase < 2) begin
@@ -653,232 +640,6 @@
 
   endtask
 
-  // stall: one stream at its buffer end while the others run, then a resize
-  task automatic test_stall();
-    workload_t work;
-    logic [31:0] head_before;
-    watchdog_limit = 30000;
-    start_up();
-    program_all(32'h0001_0000, 32'h0001_0000);
-    program_stream(1, buffer_base(1), 32'd1300, 32'h0001_0000);
-    write_ok(REG_CTRL, 32'h1);
-    random_ports(70, 4);
-    u_axi.set_pressure(85, 85, 100, 100, 1, 10, 1'b1);
-    restart_generation();
-    work = mixed(420, 0, 3, 8);
-    work.field_percent = 0;
-    for (int s = 0; s < STREAMS; s++) begin
-      if (s == 0 || s == 2) begin
-        generate_stream(s, work);
-      end
-    end
-
-    // Stream 3 fills context 0, moves to context 1, and stalls on its return to context 0
-    program_stream(3, buffer_base(3), 32'd200, 32'h0001_0000);
-    for (int i = 0; i < 6; i++) begin
-      push_write(3, 32, 5'd0);
-    end
-    for (int i = 0; i < 2; i++) begin
-      push_write(3, 32, 5'd1);
-    end
-    push_write(3, 32, 5'd0);
-    for (int i = 0; i < 40; i++) begin
-      push_write(3, 4 * rng.range(0, 8), 5'd2);
-    end
-
-    // 1,280 bytes, a zero-byte write at the limit, 12 bytes that leave a partial line, a visit to
-    // context 1 with room to spare, and a return to context 0 that cannot fit
-    for (int i = 0; i < 40; i++) begin
-      push_write(1, 32, 5'd0);
-    end
-    push_write(1, 0, 5'd0);
-    push_write(1, 12, 5'd0);
-    push_write(1, 32, 5'd1);
-    push_write(1, 32, 5'd1);
-    push_write(1, 32, 5'd0);
-    for (int i = 0; i < 300; i++) begin
-      push_write(1, 4 * rng.range(1, 8), 5'd0);
-    end
-
-    set_phase("stream 1 stalls at its buffer end");
-    wait_stalled(1);
-    cycles(50);
-    head_before = model.head_register(1);
-    read_check(stream_register(1, STATUS), 32'h1, '1, "STATUS of the stalled stream");
-    read_check(stream_register(1, HEAD), head_before, '1, "HEAD of the stalled stream");
-    read_check(stream_register(1, CONTEXT), 32'h0, '1, "CONTEXT of the stalled stream");
-    read_check(stream_register(0, STATUS), 32'h0, 32'h1, "STATUS of a running stream");
-
-    set_phase("a SIZE write that does not release the stall");
-    write_ok(stream_register(1, SIZE), 32'd1310);
-    cycles(100);
-    read_check(stream_register(1, STATUS), 32'h1, '1, "STATUS after a SIZE too small");
-    read_check(stream_register(1, HEAD), head_before, '1, "HEAD after a SIZE too small");
-
-    set_phase("a SIZE write that releases it");
-    write_ok(stream_register(1, SIZE), 32'h0001_0000);
-
-    set_phase("stream 3 stalls after a context change");
-    wait_stalled(3);
-    read_check(stream_register(3, STATUS), 32'h1, '1, "STATUS after a stall on a context change");
-    read_check(stream_register(3, CONTEXT), 32'h0, '1, "CONTEXT after a stall on a context change");
-    check_table_word(1'b0, 1 * 4 + 3);
-    write_ok(stream_register(3, SIZE), 32'h0001_0000);
-
-    // The bench holds twelve runs at most, so the stall run also takes the trials of stall_flush
-    // once its traffic has drained
-    set_phase("traffic of the stall run drains");
-    drain();
-    watchdog_limit = core_cycle + 20000;
-    stall_flush_trials();
-    final_checks();
-    stall_flush_verdict();
-  endtask
-
-  // Lines of a stream written more than once across a stall, with their counts
-  string stall_flush_misses [$];
-
-  // Writes of 32 bytes that each other stream sends during a trial
-  int beside_writes [STREAMS] = '{default: 0};
-
-  // A run of writes that commit back to back and end at the buffer end, with the write that does not
-  // fit already in the window, so that the stall begins while the last records are still being read.
-  // Meanwhile each other stream sends its beside_writes.
-  // From the first commit of the run to the release, every line of the stream goes out at most once
-  task automatic stall_after_run(int s, int count, int bytes);
-    logic [15:0] head;
-    logic [4:0] context_id;
-    logic [31:0] committed;
-    int writes;
-    int line_writes [bit [33:0]];
-    logic [15:0] other_head;
-    set_phase($sformatf("stream %0d stalls after %0d writes of %0d bytes, beside %0d, %0d, %0d and %0d writes", s, count,
-                        bytes, beside_writes[0], beside_writes[1], beside_writes[2], beside_writes[3]));
-    quiesce();
-    head = model.job.head_seq[s];
-    context_id = model.job.context_id[s];
-    committed = model.job.live[s][context_id].committed;
-    write_ok(stream_register(s, SIZE), committed + 32'(count * bytes));
-    mark_lines(s);
-
-    // Fill the window behind the head, then let the head commit them all
-    for (int i = 1; i <= count; i++) begin
-      u_producers.push_directed((s + i) % 8, make_write(s, head + 16'(i), context_id, i == count ? 32 : bytes));
-    end
-    cycles(40);
-
-    // Keep the reads of the other streams going meanwhile, so that the run's records are read between theirs
-    for (int other = 0; other < STREAMS; other++) begin
-      if (other == s) begin
-        continue;
-      end
-      other_head = model.job.head_seq[other];
-      for (int i = 0; i < beside_writes[other]; i++) begin
-        u_producers.push_directed(other + 4 * (i % 2), make_write(other, other_head + 16'(i),
-                                  model.job.context_id[other], 32));
-      end
-      generated_next[other] = other_head + 16'(beside_writes[other]);
-    end
-    u_producers.push_directed(s, make_write(s, head, context_id, bytes));
-    generated_next[s] = head + 16'(count + 1);
-    wait_stalled(s);
-    cycles(40);
-
-    // Count the line writes before the release
-    writes = model.stream_writes[s] - lines_mark[s];
-    line_writes = model.stream_lines[s];
-    $display("stall_flush: stream %0d offset %0d to %0d, %0d line writes on %0d lines", s, committed,
-             committed + 32'(count * bytes), writes, line_writes.num());
-    foreach (line_writes[line]) begin
-      if (line_writes[line] > 1) begin
-        stall_flush_misses.push_back($sformatf("stream %0d line %h written %0d times across its stall", s,
-                                               {line, 6'b0}, line_writes[line]));
-        $display("stall_flush: FAIL, %s", stall_flush_misses[$]);
-      end
-    end
-
-    set_phase($sformatf("release of stream %0d", s));
-    write_ok(stream_register(s, SIZE), 32'h0001_0000);
-    quiesce();
-  endtask
-
-  // Buffer-end stalls that begin while the last record committed before them is read (review row L8),
-  // from a quiet unit whose streams all have room; every line of a stream goes out once across its stall
-  task automatic stall_flush_trials();
-    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
-
-    // Runs that end inside a line, one that ends on a line boundary, and one that starts mid-line
-    stall_after_run(0, 5, 12);
-    stall_after_run(1, 9, 20);
-    stall_after_run(2, 3, 4);
-    stall_after_run(3, 2, 32);
-    stall_after_run(0, 6, 8);
-
-    // The same under write back-pressure
-    u_axi.set_pressure(60, 60, 100, 100, 1, 8, 1'b1);
-    stall_after_run(1, 7, 28);
-    stall_after_run(2, 12, 16);
-
-    // The same beside writes of the other three streams, whose read pairs go ahead of the last record of
-    // the run, so that it reaches the read path several cycles after the others. Six writes keep that gap
-    // under the 16 idle cycles after which the open line is sent anyway. With twelve, the line of stream
-    // 2 goes out twice on the design as it is, because the idle flush leaves before the last record.
-    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
-    beside_writes = '{6, 6, 6, 6};
-    stall_after_run(0, 5, 12);
-    stall_after_run(1, 3, 20);
-    stall_after_run(2, 5, 12);
-    stall_after_run(3, 7, 8);
-
-    // Beside ten writes of stream 3 and three of stream 0, so that the last record of the run is read
-    // together with one of stream 0 instead of alone
-    beside_writes = '{3, 0, 0, 10};
-    stall_after_run(2, 3, 12);
-    beside_writes = '{default: 0};
-    u_producers.set_paused(1'b0);
-  endtask
-
-  // The misses of the trials, after the final checks
-  task automatic stall_flush_verdict();
-    if (stall_flush_misses.size() != 0) begin
-      tb_error($sformatf("%0d lines written more than once across a stall, the first: %s", stall_flush_misses.size(),
-                         stall_flush_misses[0]));
-      $error("stall_flush: FAIL, %0d lines written more than once across a stall", stall_flush_misses.size());
-    end else begin
-      $display("stall_flush: PASS");
-    end
-  endtask
-
-  // stall_flush: the trials alone, from reset (make stall-flush)
-  task automatic test_stall_flush();
-    watchdog_limit = 20000;
-    start_up();
-    program_all(32'h0001_0000, 32'h0001_0000);
-    write_ok(REG_CTRL, 32'h1);
-    restart_generation();
-    stall_flush_trials();
-    final_checks();
-    stall_flush_verdict();
-  endtask
-
-  // stall_idle_flush: the last record of a stalled run held behind twelve writes of each other stream, longer
-  // than the 16 idle cycles after which the open line is sent (review row L9); outside the bench, since the
-  // design as it is writes the line twice (make stall-idle-flush)
-  task automatic test_stall_idle_flush();
-    watchdog_limit = 20000;
-    start_up();
-    program_all(32'h0001_0000, 32'h0001_0000);
-    write_ok(REG_CTRL, 32'h1);
-    restart_generation();
-    u_axi.set_pressure(100, 100, 100, 100, 2, 2, 1'b0);
-    beside_writes = '{12, 12, 12, 12};
-    stall_after_run(2, 5, 12);
-    beside_writes = '{default: 0};
-    u_producers.set_paused(1'b0);
-    final_checks();
-    stall_flush_verdict();
-  endtask
-
   // preempt: save in mid-traffic, a new job, its save, resume of the first job, resume of the second
   task automatic test_preempt();
     int tag_table;
@@ -971,47 +732,9 @@
     final_checks();
   endtask
 
-  // preempt_stall: save while a stream is stalled at its buffer end, resume, resize
-  task automatic test_preempt_stall();
-    workload_t work;
+  // Saves whose request edge brings new writes, one of them behind full port buffers, each resumed
+  task automatic saves_at_request_edge();
     write_t w;
-    watchdog_limit = 35000;
-    start_up();
-    program_all(32'h0001_0000, 32'h0001_0000);
-    program_stream(2, buffer_base(2), 32'd700, 32'h0001_0000);
-    write_ok(REG_CTRL, 32'h1);
-    random_ports(80, 2);
-    u_axi.set_pressure(90, 90, 90, 90, 1, 8, 1'b1);
-    restart_generation();
-    for (int s = 0; s < STREAMS; s++) begin
-      work = mixed(s == 2 ? 360 : 460, 0, (s == 2) ? 0 : 3, 8);
-      work.field_percent = 0;
-      generate_stream(s, work);
-    end
-
-    set_phase("stream 2 stalls with writes behind it");
-    wait_stalled(2);
-    while (model.waiting_entries() < 20) begin
-      cycles(1);
-    end
-    set_phase("save during the stall");
-    request_preempt(1'b0, save_area(3));
-    pause_after_hold();
-    wait_preempt();
-    check_all_stream_registers();
-
-    set_phase("resume the stalled job");
-    preempt(1'b1, save_area(3));
-    read_check(stream_register(2, STATUS), 32'h1, 32'h1, "STATUS of the restored stall");
-    check_all_stream_registers();
-    u_producers.set_paused(1'b0);
-    cycles(300);
-    read_check(stream_register(2, STATUS), 32'h1, 32'h1, "STATUS of the restored stall in traffic");
-
-    set_phase("resize the stalled stream");
-    write_ok(stream_register(2, SIZE), 32'h0001_0000);
-    drain();
-
     // Full port buffers and no write presented just before the request, then a write that must wait in hold
     set_phase("save with a write waiting behind full port buffers as hold rises");
     cycles(30);
@@ -1059,7 +782,526 @@
       restart_generation();
     end
 
+  endtask
+
+  // Let the front ends present every write in their lists, wait until each has left its window,
+  // and let them go on
+  task automatic settle();
+    wait_remaining(0);
+    quiesce();
+    u_producers.set_paused(1'b0);
+  endtask
+
+  task automatic check_overflow(string what);
+    read_check(REG_OVERFLOW, model.overflow_register(), '1, $sformatf("OVERFLOW %s", what));
+  endtask
+
+  // Offset and counter words of a context that has been swapped out
+  task automatic check_context_words(int s, int c);
+    check_table_word(1'b0, c * 4 + s);
+    check_table_word(1'b1, (c * 4 + s) * 2);
+    check_table_word(1'b1, (c * 4 + s) * 2 + 1);
+  endtask
+
+  // Writes behind the head enter the window first and the head last, so that the loop sees them together
+  task automatic behind_then_head(int s, int contexts [$], int bytes [$]);
+    logic [15:0] head;
+    head = generated_next[s];
+    for (int i = 1; i < bytes.size(); i++) begin
+      u_producers.push_directed((s + i) % 8, make_write(s, head + 16'(i), 5'(contexts[i]), bytes[i]));
+    end
+    cycles(40);
+    u_producers.push_directed(s, make_write(s, head, 5'(contexts[0]), bytes[0]));
+    generated_next[s] = head + 16'(bytes.size());
+  endtask
+
+  // One discard in the current context of a stream, from a quiet unit
+  task automatic discard_one(int s);
+    logic [4:0] context_id;
+    quiesce();
+    context_id = model.job.context_id[s];
+    write_ok(stream_register(s, SIZE), model.job.live[s][context_id].committed);
+    u_producers.set_paused(1'b0);
+    push_write(s, 4, context_id);
+    settle();
+    write_ok(stream_register(s, SIZE), 32'h0001_0000);
+  endtask
+
+  task automatic expect_discards(int s, int earlier, string what);
+    if (model.stream_discards[s] == earlier) begin
+      tb_error($sformatf("%s: stream %0d discarded no write", what, s));
+    end
+  endtask
+
+  // overflow: writes that cross the buffer end are discarded and set their stream's flag
+  task automatic test_overflow();
+    int discards [STREAMS];
+    int mixed_lines;
+    int tag;
+    int clears;
+    logic [31:0] value;
+    logic resp;
+    logic [4:0] context_id;
+    workload_t work;
+    watchdog_limit = 40000;
+    start_up();
+    program_all(32'h0001_0000, 32'h0001_0000);
+    write_ok(REG_CTRL, 32'h1);
+    random_ports(70, 4);
+    u_axi.set_pressure(85, 85, 100, 100, 1, 10, 1'b1);
+    restart_generation();
+
+    // Every stream reaches its buffer end in four contexts, in mid-traffic
+    set_phase("overflow in mid-traffic on every stream");
+    for (int s = 0; s < STREAMS; s++) begin
+      write_ok(stream_register(s, SIZE), 32'(500 + 100 * s));
+      discards[s] = model.stream_discards[s];
+    end
+    work = mixed(300, 0, 3, 8);
+    for (int s = 0; s < STREAMS; s++) begin
+      generate_stream(s, work);
+    end
+    drain();
+    cycles(20);
+    for (int s = 0; s < STREAMS; s++) begin
+      expect_discards(s, discards[s], "traffic");
+    end
+    check_overflow("after traffic on every stream");
+    for (int s = 0; s < STREAMS; s++) begin
+      for (int c = 0; c < 4; c++) begin
+        if (c != int'(model.job.context_id[s])) begin
+          check_table_word(1'b0, c * 4 + s);
+        end
+      end
+    end
+    write_ok(REG_OVERFLOW, 32'hF);
+    check_overflow("after all four were cleared");
+
+    // Stream 1, context 4 from offset 0: a write that ends at the buffer end, one past it, a zero-byte
+    // write and a field error at it, then context 5 writes context 4 back to its table word
+    set_phase("writes at the buffer end, one by one");
+    quiesce();
+    write_ok(stream_register(1, SIZE), 32'd100);
+    u_producers.set_paused(1'b0);
+    discards[1] = model.stream_discards[1];
+    push_write(1, 32, 5'd4);
+    push_write(1, 32, 5'd4);
+    push_write(1, 32, 5'd4);
+    push_write(1, 4, 5'd4);
+    push_write(1, 4, 5'd4);
+    push_write(1, 0, 5'd4);
+    push_write(1, 5, 5'd4);
+    push_write(1, 8, 5'd5);
+    settle();
+    expect_discards(1, discards[1], "4 bytes at the buffer end");
+    check_context_words(1, 4);
+    check_overflow("after one discard of stream 1");
+
+    // SIZE below the committed offset of context 5, then raised again
+    set_phase("SIZE below the committed offset");
+    quiesce();
+    write_ok(stream_register(1, SIZE), 32'd4);
+    u_producers.set_paused(1'b0);
+    push_write(1, 0, 5'd5);
+    push_write(1, 36, 5'd5);
+    push_write(1, 4, 5'd5);
+    settle();
+    write_ok(stream_register(1, SIZE), 32'd100);
+    push_write(1, 4, 5'd5);
+    push_write(1, 32, 5'd4);
+    push_write(1, 16, 5'd6);
+    settle();
+    check_context_words(1, 5);
+    check_context_words(1, 4);
+
+    // Stream 2, context 7 from offset 0: two writes ready together, the second crossing, then one
+    // that fits at the offset the second would have had, and a discard behind the open line
+    set_phase("two writes at the head together, the second crossing");
+    quiesce();
+    write_ok(stream_register(2, SIZE), 32'd48);
+    u_producers.set_paused(1'b0);
+    discards[2] = model.stream_discards[2];
+    behind_then_head(2, '{7, 7, 7}, '{32, 32, 16});
+    settle();
+    expect_discards(2, discards[2], "the second of a pair");
+    write_ok(stream_register(2, SIZE), 32'd60);
+    behind_then_head(2, '{7, 7, 7}, '{32, 12, 8});
+    push_write(2, 8, 5'd8);
+    settle();
+    check_context_words(2, 7);
+
+    // Stream 3 with regions 64 bytes apart: context 9 leaves an open line that ends where context 8's
+    // next write goes, and the first record after the swap to context 8 is discarded. The written
+    // record after it must not join context 9's line.
+    set_phase("discard of the first record after a swap");
+    quiesce();
+    program_stream(3, buffer_base(3) + 40'h10_0000, 32'd104, 32'd64);
+    u_producers.set_paused(1'b0);
+    mixed_lines = model.mixed_context_lines[3];
+    discards[3] = model.stream_discards[3];
+    push_write(3, 32, 5'd8);
+    push_write(3, 32, 5'd8);
+    push_write(3, 32, 5'd8);
+    settle();
+    behind_then_head(3, '{9, 8, 8}, '{32, 12, 8});
+    settle();
+    expect_discards(3, discards[3], "the first record after a swap");
+    if (model.mixed_context_lines[3] != mixed_lines) begin
+      tb_error("stream 3: a line carried bytes of two contexts after a discard that followed a swap");
+    end
+
+    // The same in contexts 10 to 21, with the written record pushed 18 to 28 cycles after the head,
+    // so that the discard retires alone and the loop must keep the flush mark for the written record
+    set_phase("discard of the first record after a swap, retired alone");
+    discards[3] = model.stream_discards[3];
+    for (int k = 0; k < 6; k++) begin
+      logic [15:0] head;
+      logic [4:0] written_context;
+      written_context = 5'(10 + 2 * k);
+      quiesce();
+      u_producers.set_paused(1'b0);
+      for (int i = 0; i < 3; i++) begin
+        push_write(3, 32, written_context);
+      end
+      settle();
+      head = generated_next[3];
+      u_producers.push_directed(4, make_write(3, head + 16'd1, written_context, 12));
+      cycles(40);
+      u_producers.push_directed(3, make_write(3, head, written_context + 5'd1, 32));
+      cycles(18 + 2 * k);
+      u_producers.push_directed(5, make_write(3, head + 16'd2, written_context, 8));
+      generated_next[3] = head + 16'd3;
+      settle();
+    end
+    expect_discards(3, discards[3], "the first record after a swap, retired alone");
+    if (model.mixed_context_lines[3] != mixed_lines) begin
+      tb_error("stream 3: a line carried bytes of two contexts after a discard that retired alone after a swap");
+    end
+    program_stream(3, buffer_base(3), 32'h0001_0000, 32'h0001_0000);
+
+    // A crossing write held at the head while the memory stalls is judged when it leaves the head,
+    // and its stalled cycles in front of the full queue set no flag
+    set_phase("SIZE raised while a crossing write waits at the head");
+    quiesce();
+    write_ok(REG_OVERFLOW, 32'h2);
+    context_id = model.job.context_id[1];
+    write_ok(stream_register(1, SIZE), model.job.live[1][context_id].committed + 32'd1280);
+    u_axi.set_pressure(0, 0, 100, 100, 1, 10, 1'b1);
+    model.judge_held[1] = 1'b1;
+    discards[1] = model.stream_discards[1];
+    u_producers.set_paused(1'b0);
+    for (int i = 0; i < 48; i++) begin
+      push_write(1, 32, context_id);
+    end
+    wait_remaining(0);
+    cycles(200);
+    write_ok(stream_register(1, SIZE), 32'h0001_0000);
+    model.judge_held[1] = 1'b0;
+    model.advance(1);
+    u_axi.set_pressure(85, 85, 100, 100, 1, 10, 1'b1);
+    settle();
+    if (model.stream_discards[1] != discards[1]) begin
+      tb_error("stream 1: a write held at the head was discarded although SIZE was raised before it left");
+    end
+    check_overflow("after a held write was written");
+
+    // Each stream's head held by the full commit queue while SIZE is lowered to the trial's first
+    // offset and raised again: in front of the full queue the head alternates between stalled and
+    // judged, and it is written with no discard and no flag
+    set_phase("SIZE lowered and raised while the commit queue is full");
+    for (int s = 0; s < STREAMS; s++) begin
+      quiesce();
+      write_ok(REG_OVERFLOW, 32'(1 << s));
+      write_ok(stream_register(s, SIZE), 32'h0001_0000);
+      context_id = model.job.context_id[s];
+      value = model.job.live[s][context_id].committed;
+      u_axi.set_pressure(0, 0, 100, 100, 1, 10, 1'b1);
+      discards[s] = model.stream_discards[s];
+      u_producers.set_paused(1'b0);
+      for (int i = 0; i < 48; i++) begin
+        push_write(s, 32, context_id);
+      end
+      wait_remaining(0);
+      cycles(200);
+      write_ok(stream_register(s, SIZE), value);
+      cycles(50);
+      write_ok(stream_register(s, SIZE), 32'h0001_0000);
+      u_axi.set_pressure(85, 85, 100, 100, 1, 10, 1'b1);
+      settle();
+      if (model.stream_discards[s] != discards[s]) begin
+        tb_error($sformatf("stream %0d: the model discarded a write that it judged before SIZE was lowered", s));
+      end
+      check_overflow($sformatf("after stream %0d's head held in front of the full queue was written", s));
+    end
+
+    // Each bit alone and all together, writes of 0 and of bits 31:4
+    set_phase("OVERFLOW read and cleared over AHB-Lite");
+    write_ok(REG_OVERFLOW, 32'hF);
+    for (int s = 0; s < STREAMS; s++) begin
+      discard_one(s);
+      check_overflow($sformatf("after a discard of stream %0d", s));
+      write_ok(REG_OVERFLOW, 32'h0);
+      check_overflow("after a write of 0");
+      write_ok(REG_OVERFLOW, 32'hFFFF_FFF0);
+      check_overflow("after a write of bits 31:4");
+      write_ok(REG_OVERFLOW, 32'(1 << ((s + 1) % 4)));
+      check_overflow("after a clear of another bit");
+      write_ok(REG_OVERFLOW, 32'(1 << s));
+      check_overflow("after its clear");
+    end
+    for (int s = 0; s < STREAMS; s++) begin
+      discard_one(s);
+    end
+    check_overflow("with all four set");
+    write_ok(REG_OVERFLOW, 32'h5);
+    check_overflow("after a clear of bits 0 and 2");
+    write_ok(REG_OVERFLOW, 32'hA);
+    check_overflow("after a clear of bits 1 and 3");
+
+    // Stream 0 discards in nearly every cycle while software writes back what it reads, so that a
+    // clear meets a discard in one cycle; the discards after the last clear leave the bit set
+    set_phase("OVERFLOW written back while stream 0 discards");
+    quiesce();
+    context_id = model.job.context_id[0];
+    write_ok(stream_register(0, SIZE), model.job.live[0][context_id].committed);
+    for (int p = 0; p < 8; p++) begin
+      u_producers.configure(p, (p % 4 == 0) ? 4'b0001 : 4'b0000, 100, 0);
+    end
+    for (int i = 0; i < 600; i++) begin
+      push_write(0, 4 * rng.range(1, 8), context_id);
+    end
+    u_producers.set_paused(1'b0);
+    clears = 0;
+    while (u_producers.remaining_stream(0) > 120) begin
+      reg_read(REG_OVERFLOW, value, resp);
+      if (value[0]) begin
+        write_ok(REG_OVERFLOW, value);
+        clears++;
+      end
+    end
+    tb_note($sformatf("%0d clears written back while stream 0 discards", clears));
+    settle();
+    if (clears == 0) begin
+      tb_error("no clear met stream 0's discards");
+    end
+    check_overflow("after the discards of stream 0");
+    write_ok(stream_register(0, SIZE), 32'h0001_0000);
+    random_ports(70, 4);
+
+    // The fabric reset alone keeps the flags. An access to OVERFLOW in the first cycle after the
+    // reset completes normally: a read in the first trial, a clear in the second
+    set_phase("fabric reset with flags set in mid-traffic");
+    for (int s = 0; s < STREAMS; s++) begin
+      discard_one(s);
+    end
+    work = mixed(200, 10, 13, 8);
+    for (int s = 0; s < STREAMS; s++) begin
+      generate_stream(s, work);
+    end
+    for (int trial = 0; trial < 2; trial++) begin
+      cycles(150);
+      u_ahb.fabric_reset(4 + trial);
+      if (trial == 0) begin
+        tag = u_ahb.post(1'b0, REG_OVERFLOW, '0, 3'd2, 0);
+      end else begin
+        register_written(REG_OVERFLOW, 32'hF);
+        tag = u_ahb.post(1'b1, REG_OVERFLOW, 32'hF, 3'd2, 0);
+      end
+      wait_access(tag);
+      if (u_ahb.response(tag)) begin
+        tb_error($sformatf("OVERFLOW access in the first cycle after fabric reset %0d returned ERROR", trial));
+      end else if (trial == 0 && u_ahb.read_data(tag) != 32'hF) begin
+        tb_error($sformatf("OVERFLOW read in the first cycle after a fabric reset returned %h, expected f",
+                           u_ahb.read_data(tag)));
+      end
+      check_overflow($sformatf("after fabric reset %0d", trial));
+    end
+    drain();
+
+    // The core reset alone clears the flags, and an access to OVERFLOW in the first cycle after it
+    // gets ERROR: a read in the first trial, a clear in the second
+    for (int trial = 0; trial < 2; trial++) begin
+      set_phase($sformatf("core reset %0d with flags set in mid-traffic", trial));
+      for (int s = 0; s < STREAMS; s++) begin
+        discard_one(s);
+      end
+      check_overflow("before the core reset");
+      work = mixed(150, 0, 3, 8);
+      for (int s = 0; s < STREAMS; s++) begin
+        generate_stream(s, work);
+      end
+      cycles(200);
+      core_reset_assert();
+      cycles(8);
+      core_reset_release();
+      if (trial == 0) begin
+        tag = u_ahb.post(1'b0, REG_OVERFLOW, '0);
+      end else begin
+        tag = u_ahb.post(1'b1, REG_OVERFLOW, 32'hF);
+      end
+      wait_access(tag);
+      if (!u_ahb.response(tag)) begin
+        tb_error($sformatf("OVERFLOW access in the first cycle after core reset %0d returned OKAY", trial));
+      end
+      wait_clear();
+      check_overflow($sformatf("after core reset %0d", trial));
+      program_all(32'h0001_0000, 32'h0001_0000);
+      write_ok(REG_CTRL, 32'h1);
+      restart_generation();
+    end
+
+    work = mixed(60, 0, 5, 8);
+    for (int s = 0; s < STREAMS; s++) begin
+      generate_stream(s, work);
+    end
+    final_checks();
+    check_overflow("at the end");
+  endtask
+
+  // overflow_preempt: discards in the drain of a save and after a resume, and flags across jobs
+  task automatic test_overflow_preempt();
+    sou_job j;
+    write_t w;
+    int discards [STREAMS];
+    int tag;
+    logic [31:0] data;
+    logic resp;
+    bit cleared;
+    workload_t work;
+    watchdog_limit = 50000;
+    start_up();
+    program_all(32'h0001_0000, 32'h0001_0000);
+    for (int s = 0; s < STREAMS; s++) begin
+      write_ok(stream_register(s, SIZE), 32'(1500 + 200 * s));
+      discards[s] = model.stream_discards[s];
+    end
+    write_ok(REG_CTRL, 32'h1);
+    random_ports(80, 2);
+    u_axi.set_pressure(90, 90, 90, 90, 1, 8, 1'b1);
+    restart_generation();
+    work = mixed(420, 0, 1, 8);
+    work.field_percent = 0;
+    for (int s = 0; s < STREAMS; s++) begin
+      generate_stream(s, work);
+    end
+
+    // Save job A while its streams discard, with OVERFLOW read during the save and cleared in its clear
+    set_phase("job A reaches its buffer ends");
+    cycles(700);
+    wait_busy_ports(3);
+    set_phase("save job A while its streams discard");
+    request_preempt(1'b0, save_area(1));
+    tag = u_ahb.post(1'b0, REG_OVERFLOW, '0);
+    pause_after_hold();
+    wait_access(tag);
+    if (u_ahb.response(tag)) begin
+      tb_error("OVERFLOW read during a save returned ERROR");
+    end
+    cleared = 1'b0;
+    while (preempt_phase != 0 && !cleared) begin
+      reg_read(REG_GSTATUS, data, resp);
+      if (data[0]) begin
+        write_ok(REG_OVERFLOW, 32'h5);
+        check_overflow("cleared during the clear at the end of a save");
+        cleared = 1'b1;
+      end
+    end
+    wait_preempt();
+    if (!cleared) begin
+      tb_error("the clear at the end of the save was not seen in GSTATUS");
+    end
+    for (int s = 0; s < STREAMS; s++) begin
+      expect_discards(s, discards[s], "job A");
+    end
+    u_producers.stash(0);
+    check_overflow("after the save of job A");
+    check_all_stream_registers();
+
+    // Job B runs with room to spare, and the flags of job A stay
+    set_phase("job B with the flags of job A");
+    u_producers.set_paused(1'b0);
+    restart_generation();
+    work = mixed(180, 16, 23, 8);
+    work.field_percent = 0;
+    for (int s = 0; s < STREAMS; s++) begin
+      generate_stream(s, work);
+    end
+    cycles(400);
+    wait_busy_ports(2);
+    set_phase("save job B in mid-traffic");
+    request_preempt(1'b0, save_area(2));
+    pause_after_hold();
+    wait_preempt();
+    u_producers.stash(1);
+    check_overflow("after job B");
+
+    // Resume job A with SIZE lowered below its offsets: its restored and later writes are discarded
+    set_phase("resume job A below its buffer ends");
+    write_ok(REG_OVERFLOW, 32'hF);
+    for (int s = 0; s < STREAMS; s++) begin
+      write_ok(stream_register(s, SIZE), 32'd64);
+      discards[s] = model.stream_discards[s];
+    end
+    preempt(1'b1, save_area(1));
+    for (int s = 0; s < STREAMS; s++) begin
+      check_table_word(1'b0, 4 + s);
+    end
+    u_producers.unstash(0);
+    u_producers.set_paused(1'b0);
+    cycles(300);
+
+    // Resume job B while job A discards: the drain discards job A's writes
+    set_phase("resume job B while job A discards");
+    request_preempt(1'b1, save_area(2));
+    pause_after_hold();
+    wait_preempt();
+    for (int s = 0; s < STREAMS; s++) begin
+      expect_discards(s, discards[s], "job A after its resume");
+    end
+    check_overflow("after the resume of job B");
+    u_producers.clear();
+    u_producers.unstash(1);
+    for (int s = 0; s < STREAMS; s++) begin
+      write_ok(stream_register(s, SIZE), 32'h0001_0000);
+    end
+    u_producers.set_paused(1'b0);
+    drain();
+
+    // A core reset returns SIZE and ENABLE to 0. A resume then discards every restored head write,
+    // and the same image resumed after SIZE is programmed writes them all
+    set_phase("resume after a core reset, before SIZE is programmed");
+    j = new();
+    j.head_seq[0] = 16'd40;
+    j.head_slot[0] = 40;
+    j.live[0][0] = '{committed: 32'h200, pending: 32'h200, written: 32'd16, generated: 32'd40};
+    for (int i = 0; i < 5; i++) begin
+      w = '{seq: 16'(40 + i), stream: 2'd0, context_id: 5'd0, bytes: 6'd32, data: rng.data256()};
+      j.entries[model.key(0, w.seq)] = w;
+    end
+    model.preload(memory, save_area(5), j, rng);
+    model.preload(memory, save_area(6), j, rng);
+    u_producers.set_paused(1'b1);
+    core_reset_assert();
+    cycles(8);
+    core_reset_release();
+    wait_clear();
+    preempt(1'b1, save_area(5));
+    cycles(20);
+    check_overflow("after a resume with SIZE 0");
+    check_known(REG_CTRL);
+    preempt(1'b0, save_area(7));
+    program_all(32'h0001_0000, 32'h0001_0000);
+    preempt(1'b1, save_area(6));
+    cycles(50);
+    check_overflow("after a resume with SIZE programmed");
+    write_ok(REG_CTRL, 32'h1);
+    restart_generation();
+    u_producers.set_paused(1'b0);
+    drain();
+
+    saves_at_request_edge();
     final_checks();
+    check_overflow("at the end");
   endtask
 
   // axi_errors: back-pressure on every channel, error responses on commits, saves and resumes
@@ -1527,11 +1769,9 @@
       "random": test_random();
       "wrap": test_wrap();
       "contexts": test_contexts();
-      "stall": test_stall();
-      "stall_flush": test_stall_flush();
-      "stall_idle_flush": test_stall_idle_flush();
+      "overflow": test_overflow();
       "preempt": test_preempt();
-      "preempt_stall": test_preempt_stall();
+      "overflow_preempt": test_overflow_preempt();
       "axi_errors": test_axi_errors();
       "registers": test_registers();
       "core_reset": test_core_reset();
