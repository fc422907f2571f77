Verification plan
=================

Kalymnos-SOU is verified against its specification (``doc/specification.rst``
and ``doc/interface.rst``) with a reference model, a self-checking top-level
testbench, RTL assertions and two Murphi models of its ordering protocol and
commit pipeline. A trace comparison holds every timing or area
restructuring to the cycle behaviour of the first RTL that passed. Scan,
four-state, coverage and mutant checks complete the plan.

The testbench is written from ``doc/interface.rst`` by someone other than the
author of the RTL. ``tb/README.rst`` is its user guide, and
``model/README.rst`` is the guide to the models.

Reference model
---------------

The reference model (package ``sou_ref_pkg`` in ``tb/sou_ref_model.sv``) is
written in SystemVerilog and runs inside the testbench. It follows the
port-level rules of ``doc/interface.rst`` and no internal timing. It follows
every accepted producer write, every register write and every save and
resume. For each stream it keeps the next sequence number to commit, the
current context, the offsets and counts of all 32 contexts, the stall state
and the configuration.

When the head write of a stream is present, the model commits it as the
interface specification describes, with the context change, the space check
against ``SIZE``, the address and the offset and count updates. Every AXI
write with ID s below 4 must carry, in its strobed bytes, exactly the next
bytes of stream s in commit order, at their addresses and with their values.
The split of bytes into lines and the order between streams are free. A save
write (ID 4) must fall in the save area of the save in progress, with every
strobe set, after every commit write has its response. At the end of each
run the memory must equal the model's image line by line, and the window
bases, ``HEAD``, ``STATUS`` and ``CONTEXT`` must match the model.

Testbench runs
--------------

The testbench (``tb/``) has twelve runs, selected with ``+test=NAME``. Each
prints its phases and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the
first error. ``make bench`` runs all twelve through the sign-off command's
bench check, whose design check allows twelve runs at most. The ``stall`` run
therefore also takes the stall-flush trials once its own traffic has drained
(see `Stall flush trials`_), and ``+test=stall_flush`` runs the trials alone
from reset for ``make stall-flush``. The testbench sets its own
``WINDOW_DEPTH`` to 192, the design's default, because the front ends and the
save image depend on it. Change both together.

Besides the model, every run checks these rules in every cycle:

* AXI: valid held until ready with a stable payload on AW, W and AR, the
  fixed fields, one-beat aligned writes, reads of up to 16 beats within 4 KB,
  at most 32 writes outstanding, ``axi_rready`` high while a read is
  outstanding.
* Resets: from the first core edge after ``core_rst_n`` falls, every producer
  ready, AXI valid and ready, sideband output, hold and window base is 0. No
  port or sideband is ready during the 384-cycle clear, and no register
  access completes with OKAY before it ends. ``ahb_hreadyout`` is 1 with OKAY
  while ``hresetn`` is low, judged from the second fabric edge in reset.
* Producer ports: no ready while ``CTRL.ENABLE`` is 0, and none once the ports
  have closed for hold. The two copies of the window base and of hold are
  equal, and a base never moves back while hold is low and never passes the
  commit head.
* Sideband: hold rises within two cycles of a request, the completion follows
  hold and is held with a stable error flag until taken, and
  ``pre_req_ready`` stays low until then.
* Window base: while hold is low, no write passes the window base of its
  stream earlier than 10 cycles after its handshake (see `Checks added for
  the mutants`_).
* AHB-Lite: every transfer has wait states, ERROR takes two cycles, and a
  transfer that takes 1,000 ``hclk`` cycles is a hang.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``smoke``
     - Both resets, the table clear, register reset values, and a few writes
       of every stream through every port. Then one write into every slot of
       every stream, each at the pipeline's latency.
   * - ``sustained``
     - The throughput workload of ``doc/interface.rst``. Prints
       ``FIGURE bytes_per_kcycle N`` and fails below 64,000. The six-cycle
       limit under full contention.
   * - ``random``
     - Random ports, byte counts, zero-byte writes, field errors, contexts and
       arrival order, with front ends that lag the base and random AXI
       back-pressure and response latency. Head writes of four streams
       arriving together at two and at three ports. Line packing of one
       stream and of two streams read side by side, and the arbitration order
       against a model.
   * - ``wrap``
     - A resume of an image near the end of the sequence range, with entries
       already in the window at distances 1, 4, 5 and ``WINDOW_DEPTH`` - 1 from
       the head. Traffic across the 16-bit wrap and the window wrap on every
       stream, then a save.
   * - ``contexts``
     - Context changes in every stream, adjacent and at the window wrap,
       overlapping context regions, and ``CONTEXT`` and table words read
       through ``TBL_SEL`` and ``TBL_DATA_LO``/``TBL_DATA_HI`` after swaps.
   * - ``stall``
     - One stream at its buffer end while the others run, a ``SIZE`` write
       that does not release it and one that does, a stall right after a
       context change, and a stall on the return to a full context. Then the
       thirteen stall-flush trials.
   * - ``preempt``
     - A save in mid-traffic with writes waiting at the ports, a new job
       from sequence 0 with the base taken when hold falls, its save, a
       resume of the first job, and a resume of the second while the first
       runs. Register accesses meanwhile.
   * - ``preempt_stall``
     - A save during a buffer-end stall with writes in flight, the resume and
       the resize. Then saves whose request edge brings new writes, one of
       them waiting behind full port buffers, each with its resume.
   * - ``axi_errors``
     - Back-pressure on every channel, reordered responses, write data before
       and after its address. Error responses on commit writes (also during a
       save's drain), on save writes and on resume reads, with
       ``pre_done_error``.
   * - ``registers``
     - Reset values, every register, reserved bits, unmapped addresses,
       ``ahb_hsize`` and alignment errors, idle and foreign transfers,
       write-one-to-clear, access during a save and a resume, and a save that
       waits for ``ENABLE``.
   * - ``core_reset``
     - The core reset alone in mid-traffic and during a save, with the memory
       model and the producers reset with the core, and register accesses
       pending after odd and even access counts. A register access, a
       producer write and a sideband request in the first cycle after the
       reset. A core reset with ``test_mode`` high. Both resets together after
       an odd access count. Then 42 trials of resets that overlap for less
       than 4 ``hclk`` cycles (review row L3): 13 overlaps with the fabric
       reset released first, 6 with the core reset released first and both
       resets falling in one ``hclk`` cycle during a read's data phase, each
       after an odd and an even count since a reset of the handshake, with an
       access in the first ``hclk`` cycle after the resets that must get
       ERROR, and a ``TBL_SEL`` write and read after the clear.
   * - ``fabric_reset``
     - The fabric reset alone, six times in mid-traffic, after odd and even
       access counts and with an access pending, with transfers in the first,
       second and third cycle after it. Core traffic goes on. Then a ``SIZE``
       write whose address phase is taken behind a ``HEAD`` read's wait
       states, cut by a fabric reset of one, two and three edges before the
       master drives its data (review row L10); ``SIZE`` must then read its
       old or its written value.

At commit 2522db1 the sign-off bench check passed all twelve runs, and the
``sustained`` run printed ``FIGURE bytes_per_kcycle 64000``. The runs'
lengths in core cycles are listed in ``runs/trace_comparison.rst``.

Assertions
----------

The RTL assertions are active in every run, and a failed assertion fails the
run. Two of them carry rules of the specification:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Assertion
     - Module
     - Rule
   * - Six-cycle limit
     - ``sou_latency_check``, one check per stream
     - A head write is eligible no later than 6 cycles after the later of
       its handshake and the commit of its predecessor. The count starts in
       the first cycle in which the write named by the head sequence number
       sits in a skid entry or a lane, and the slot's valid bit must be set
       5 cycles later. The check is off during the save walk.
   * - One access per bank
     - ``sou_window``, every bank
     - Each window bank has at most one access, read or write, per cycle.

The others check each unit's own contract. A port never captures into two
full entries or pops an empty one. The two lanes never write one bank of one
stream, and a resume never meets a granted entry. A displacement happens only
with a read in the mask. Save reads are line aligned with an even slot. A
commit queue holds at most four records and pops no more than it holds. The
pending offset and the counts have no update outstanding when a swap, a load
or a save reads them. A swap is acknowledged only while one is requested. The
read path's queues and line FIFO never overflow. The AXI master gets no
response or read beat that it did not ask for.

Murphi models
-------------

Two Murphi models check the ordering rules: ``model/sou_protocol.m`` and
``model/sou_pipeline.m``. ``make model`` runs every configuration and
``make model-faults`` runs every planted fault, outside CI. Each
configuration is compiled with rumur and the generated C with ``-O2
-mcx16``, and run on 4 threads. Fields of idle records are left undefined to
keep the state count down. A run fails on an error, an unreached cover, a
deadlock, or a time past 900 s, and both targets fail when rumur is not
installed.

The protocol model covers the messages between the front ends, the ports,
the windows, the commit loops, the memory and the command processor,
including save and resume with hold. A message that a state does not expect
is an error. It checks commit order, data, slot reuse, that every write is in
exactly one place, deadlock freedom, and liveness without preemption.

The pipeline model follows the write and retire pipeline cycle by cycle,
with the port buffers, the arbiter, the lanes, the banks, the entry flags,
the commit loops, the retire scheduler and the bank mask, and only the stalls
and bypasses that the specification states. It checks at most one access per
bank per cycle, that a write lands only on a free entry, that a read returns
its own write, and a head-write bound of five cycles from the cycle in which
the write is seen.

The models run at the smallest sizes at which requests collide, not at the
design's depth. The table gives the configurations and the figures that
``model/README.rst`` records (on a shared machine under load).

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 10

   * - Configuration
     - Sizes
     - States
     - Time
   * - ``protocol_preempt``
     - 2 streams, 2 front ends, depth 2, sequence modulo 4, 3 writes in
       flight per stream, save and resume
     - 5,714,560
     - 54 s
   * - ``protocol_run``
     - as above, no preemption, liveness checked
     - 606,592
     - 18 s
   * - ``protocol_run_depth3``
     - depth 3 (not a divisor of the sequence range), 2 writes in flight, no
       preemption, liveness checked
     - 1,048,320
     - 30 s
   * - ``pipeline_one_stream``
     - 1 stream, 2 ports, 4 banks, depth 8, 4 commit records
     - 263,452
     - 58 s
   * - ``pipeline_two_streams``
     - 2 streams, 1 port, 2 banks, depth 4, 2 commit records
     - 1,439,572
     - 202 s

Findings
~~~~~~~~

The design as specified passed every check in every configuration above.
Each planted fault was caught, and each counterexample is answered by the
testbench runs named in the last column. The cases marked as not dedicated
have no run built for them alone, and rest on the checks that every run
makes.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Fault (configuration)
     - Counterexample
     - Testbench case
   * - Slot taken as sequence mod depth (``protocol_fault_slot``, review R5)
     - Depth 3, sequence modulo 4. Sequences 0 to 2 of stream 0 are committed
       and read, so the read slot is back at 0 and the head is 3. Sequence 0
       of the next pass arrives first. Its slot is 1, but 0 mod 3 puts it in
       slot 0, the slot of sequence 3, and it is committed as sequence 3.
     - ``wrap`` (every stream across the 16-bit wrap at depth 192, in random
       order within the window).
   * - Window base from the commit head (``protocol_fault_range``)
     - Depth 2. Stream 1 sequence 0 is committed and not yet read. With the
       base at the head, a front end presents sequence 2, which lands in
       slot 0 while it still holds sequence 0.
     - ``axi_errors`` and ``random`` (back-pressure that holds the read path
       back while the heads run ahead). The model compare finds any
       overwritten entry. Not dedicated.
   * - Front ends ignore the window base (``protocol_fault_base``, one-entry
       buffers, review R1)
     - Depth 2. Each of two ports is filled by a write beyond its stream's
       window, and each stream's head write waits behind the other port's
       blocked write. Nothing moves.
     - ``random`` (front ends that lag the base), ``stall`` (a stream stalled
       while the others run).
   * - Ports close as hold rises (``protocol_fault_hold``, review S1)
     - A write is presented when a save is requested. The ports close at
       once and the save completes without it, and when the ports reopen the
       saved job's write is taken as sequence 0 of the new job.
     - ``preempt``, ``preempt_stall`` (writes presented at the request edge,
       one of them behind full port buffers).
   * - Drain does not wait for write responses (``protocol_fault_response``)
     - A write accepted before hold was seen is committed and written. The
       drain ends without its response, the save clears the unit, and the
       response arrives with no write outstanding.
     - ``preempt`` (save in mid-traffic), ``axi_errors`` (delayed and
       reordered responses, an error response during a save's drain).
   * - No clear after a save (``protocol_fault_clear``, review S3)
     - A stream stalls, and a save writes the image but keeps the windows.
       The new job's sequence 0 lands in the slot that still holds the saved
       entry.
     - ``preempt_stall`` (save during a stall), ``preempt`` (new job after a
       save, then a resume).
   * - Bank mask not held on a displacement (``pipeline_fault_mask``, review
       S2)
     - In cycle 9 the reads of stream 0 sequences 1 and 2 are in the mask
       stage for cycle 11, and head write sequence 3 displaces them to cycle
       12. The mask is reloaded instead of held, so in cycle 10 sequence 4 is
       granted into cycle 12 on the bank of the read of sequence 2.
     - ``sustained``, ``random``, with the one-access-per-bank assertion.
       Not dedicated.
   * - Stage ahead of the displaced read also held (``pipeline_fault_hold``)
     - A stream 0 head write displaces that stream's reads while the read of
       stream 1 sequence 0 is one stage ahead. Holding that stage as well
       moves the stream 1 read onto the bank of a stream 1 write already
       granted for that cycle.
     - ``random``, with the one-access-per-bank assertion. Not dedicated.
   * - Slot freed at commit instead of at read (``pipeline_fault_base``)
     - Sequences 0 and 1 are committed and not yet read. With the base at the
       head, sequence 4 is presented in cycle 6 and maps to slot 0 while
       sequence 0 still holds it.
     - As for ``protocol_fault_range``.
   * - Mask one cycle late (``pipeline_fault_late_mask``, review R2)
     - The read of sequence 0 is fixed in cycle 5 for cycle 8. The arbiter in
       cycle 6 looks at the reads of cycle 7 and grants sequence 2, on the same
       bank, for cycle 8.
     - ``sustained``, ``random``, with the one-access-per-bank assertion. The
       single-stream sustained run that the models' guide proposes has not
       been added.

Head writes taken from entry 0 only (review R4) were also tried in both
pipeline configurations. The five-cycle bound still held, because the models
never have head writes of three or four streams at once. The rule that head
writes come from either entry, and that a port with two head writes gets both
grants (review S4), therefore rests on the six-cycle assertion in the
``random`` run, with head writes of four streams at two and at three ports.

The models' writer had to settle these points, and the specification now
states them:

* A front end keeps sequence order within a stream only and may pass a write
  of another stream. One queue for all streams would stop every stream
  behind a stalled one.
* A front end presents no new write from the cycle after hold reaches it.
* The window base sent to the front ends is never newer than the arbiter's
  copy of the read pointer. In the RTL both are one register behind the
  loop's read pointer.
* On a displacement, the displaced read and the scheduler hold, and the stage
  ahead of the displaced read goes on.

The models leave out the following:

* The design's sizes. The protocol model runs at depths 2 and 3 with sequence
  numbers modulo 4, and the pipeline model at depths 4 and 8 with the slot
  taken as the sequence number modulo the depth. Depth 4 with six writes in
  flight passed 20 million states in 300 s without finishing.
* In the pipeline model, three or four streams, two writes offered in one
  cycle, two ports offering two streams together (2 streams and 2 ports had
  explored 1.6 million states after 300 s and was split into the two
  configurations), loop stalls at the buffer end and for swaps, contexts,
  byte counts, line packing and the AXI side, the exact priority formula and
  round robin (covered by free choice), and the 16-bit wrap.
* In the protocol model, more than one write of the new job per stream, more
  than one write response outstanding per stream, a save of the new job while
  an image is held, resize of a stalled stream, the timing of hold and of the
  window base, contexts, offsets, tables, zero-byte and field-error writes,
  the image layout, and resets.
* The slot freed at the SRAM read and not when the read is fixed. The
  pipeline model frees a slot when its read is issued at R-3, and its commit
  queues never let the head run a whole window ahead of the read pointer, so
  it cannot show the overwrite that freeing at R-3 allows.

A save or resume that moves but never ends is ruled out by argument and not
by the tool: during hold the front ends present nothing new, and every step
of the drain is finite.

Trace comparison
----------------

The trace reference is commit 2522db1, the first commit whose clean
checkout passed the sign-off bench check, and ``tests/trace_reference`` holds
it. A fix that changes the port cycles on purpose is ported to the reference
RTL as a patch in ``tests/cases/trace/``, and ``tests/trace_reference`` lists
it after the commit. ``scripts/trace_compare.sh`` takes the reference RTL
from that commit, applies each listed patch without fuzz, and fails when one
does not apply exactly. It builds the patched reference and the current RTL,
runs the twelve bench runs, ``stall_flush`` and ``stall_idle_flush`` on both with the current
testbench and ``+trace``, and compares every output port in every core
cycle. ``TRACE_ONLY=NAME`` limits it to the runs whose plusargs contain
NAME. Every restructuring for timing or area must pass it.

Two patches are listed. ``tests/cases/trace/stall_flush_hold.patch``
carries the fix of review row L8 (commit 2f949e8) to the reference's read
path. On commit 8fe77b5 all thirteen runs matched the patched reference.
Without the patch, ``stall`` and ``stall_flush`` differ and the other eleven
match, so the fix changed the ports only across the stall-flush trials.
``tests/cases/trace/stall_idle_hold.patch`` carries the fix of review row L9
(merge commit 42cef99), and ``stall_idle_flush`` is compared too. On 42cef99
all fourteen runs match the reference with both patches; with the L8 patch
alone ten runs differ, since the L9 fix moves idle flushes wherever a
record waited behind other streams' reads (``runs/trace_comparison.rst``).

During the area pass one change failed it and was undone. Holding the resume
read data in the idle write skid register with one read in flight (commit
f07a2a3) made resumes slower and changed the port traces of five runs, and
commit 4cc4036 restored the two-beat read buffer.

Scan shift simulation
---------------------

``make scan-shift`` (``scripts/scan_shift.sh``) shifts a pseudo-random stream
into each of the 16 chains of the stitched netlist in ``shift`` mode, in the
four-state simulator without delays, and checks that it arrives at
``scan_out`` after the chain's length, inverted where the length is odd
because every SDFH stage inverts. In the last 64 shifts it also checks the
output of every flop in the order of the chain file. A chain that breaks, or
a chain that cannot be traced, fails the check. ``make scan-shift-selftest``
shows it failing on a chain file with two stages swapped and on a netlist
with one link cut. On the placed and on the routed netlist of run flow-6 all
16 chains passed (15 chains of 1,909 or 1,910 flops on ``core_clk``, one of
134 on ``hclk``). The shift runs without delays, so hold on the scan inputs
is left to timing sign-off.

Four-state run
--------------

``make four-state`` runs the testbench's ``smoke``, ``core_reset`` and
``fabric_reset`` runs in the four-state simulator beside a monitor that, from
the fourth rising edge after each reset is seen low, checks every control
output for an unknown value at every rising edge of its clock. The control
outputs are every ``ready`` and ``valid``, both hold outputs, ``axi_wlast``,
``pre_done_error``, ``ahb_hreadyout`` and ``ahb_hresp``. All three runs found
no unknown sample. ``make four-state-selftest`` shows the check failing on a
design with ``prodw_hold`` left floating. Only three of the twelve runs go
through this check.

Stall flush trials
------------------

``doc/interface.rst`` (Writes and their order in memory) sends a partial line
when its stream stalls, and a later commit into the same line sends another
partial line. A stall's flush must therefore carry every byte committed
before the stall. The stall-flush trials check this. In each trial a run of 2
to 12 writes of one stream commits back to back up to its buffer end while
the write that does not fit already waits in the window, so that the stall
begins while the last records are still being read. From the first commit of
the run to the ``SIZE`` write that releases the stall, every 64-byte line of
that stream must be written at most once.

Seven trials run on an otherwise quiet unit. Their runs end inside a line, on
a line boundary, and one starts in the middle of a line, and the last two run
under AXI back-pressure. Four more, one per stream, run beside six 32-byte
writes of each of the other three streams. Their read pairs go ahead of the
run's last record, which then reaches the read path several cycles after the
others. The last trial runs stream 2 beside ten writes of stream 3 and three
of stream 0, so that its last record is read together with one of stream 0
(`Checks added for the mutants`_).

The ``stall`` run takes the trials after its own traffic has drained.
``make stall-flush`` runs ``+test=stall_flush``, the trials alone from reset,
in the four-state simulator. It prints one line per trial, then
``stall-flush: PASS`` or ``stall-flush: FAIL`` with the first line written
twice, and exits non-zero on a fail. The twelve trials of commit 8fe77b5 took
about 2,200 core cycles in either run; the thirteenth, of review row L9, adds
one stall.

Before commit 2f949e8 the trials failed (review row L8 in
``doc/design_review.rst``). The stall's flush request counted the reads only
up to stage R0, so the flush left one cycle before the last record reached
the line packer, and that record went out as a second partial line of the
same address. Commit 2f949e8 holds the request in the read path until the
packer has taken every record of the stream past R0. The table gives
``make stall-flush`` with the testbench of commit 8fe77b5 on four designs.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - RTL
     - Result
   * - Current (commit 8fe77b5)
     - PASS, every line of the twelve trials written once
   * - Trace reference 2522db1
     - FAIL, 10 lines written twice. Only the run that ends on a line
       boundary and the last trial pass.
   * - Trace reference with ``tests/cases/trace/stall_flush_hold.patch``
     - PASS
   * - Current with the change of 2f949e8 reversed, in a copy outside the
       repository
     - FAIL, the same 10 lines written twice

Lines of the run on the trace reference:

.. code-block:: text

   stall_flush: stream 2 offset 652 to 712, 3 line writes on 2 lines
   stall_flush: FAIL, stream 2 line 0300c00280 written 2 times across its stall
   stall-flush: FAIL, 10 lines written more than once across a stall, the first: stream 0 line 0100400000 written 2 times across its stall

The trials beside other streams keep the last record's wait under the packer's
16 idle cycles. With twelve writes beside instead of six, the last record of
stream 2's run waits longer, the packer's idle flush sent the line without it,
and the line was written twice (review row L9). The fix holds the idle flush
while a record of the stream is queued or in flight, and a thirteenth trial,
stream 2 after five 12-byte writes beside twelve writes of each other stream,
now runs among the trials. ``make stall-idle-flush`` runs that trial alone
from reset. On the RTL of commit e194f41, the last before the fix, both
failed with the testbench of the fix:

.. code-block:: text

   stall_flush: FAIL, stream 2 line 0300c003c0 written 2 times across its stall
   stall-flush: FAIL, 1 lines written more than once across a stall, the first: stream 2 line 0300c003c0 written 2 times across its stall
   stall-idle-flush: FAIL, 1 lines written more than once across a stall, the first: stream 2 line 0300c00000 written 2 times across its stall

With the fix both pass, and the bench's ``stall`` run takes the thirteen
trials.

Coverage and mutants
--------------------

Sign-off runs the testbench on the RTL and on the netlists, and measures
coverage and mutants. ``make bench`` asks for mutants with the bench. A
surviving mutant is answered with a better test. Coverage is checked from RTL
freeze.

Checks added for the mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check at commit 42e9630 caught 24 of the 30
mutants drawn over all modules and 14 of the 20 in control logic. Three checks
were added to the testbench for the survivors, and a fourth after the fix of
review row L8. Each follows from the specification and not from the RTL's
structure. Each was seen to fail on a copy of the design with one surviving
mutant switched on (the numbers are those of the sign-off report's
``mutants.csv``), and to pass on the design as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 44 18 16

   * - Check (run)
     - What it checks
     - From
     - Caught
   * - Lines of two streams read side by side (``random``)
     - Two streams each commit one write per cycle, so that the retire
       scheduler pairs a record of one with a record of the other. With no
       context change, stall, drain or 16 idle cycles, every line that either
       stream touches is written exactly once.
     - ``doc/specification.rst``, Read path (when a partial line is
       flushed). ``doc/interface.rst``, Writes and their order in memory.
     - 23 (the read path takes the second record of a pair as one of the
       first record's stream, and flushes its line early)
   * - Window base latency (every run) and every slot at that latency
       (``smoke``)
     - A write is eligible in cycle 4, its read is fixed at R-3 in cycle 5 at
       the earliest and performed in R0 (cycle 8), where the read pointer
       advances, and the window base is one register behind that pointer. No
       write therefore passes the base earlier than 10 cycles after its
       handshake. In ``smoke`` every stream then gets one write every fourth
       cycle, the streams a cycle apart, until every slot of every window has
       been written (768 writes), and each must pass the base exactly 10
       cycles after its handshake.
     - ``doc/specification.rst``, Write pipeline, Read path and Model
       checking (the base one register behind the read pointer)
     - 11 (the flag clock of stream 2 slot 62 inverted: that entry commits a
       cycle early and passes the base after 9 cycles)
   * - Arbitration order (``random``)
     - With no read under way, ordinary writes of streams 2 and 3 fill every
       port, in one phase alone and in eight with the head writes of streams
       0 and 1 among the writes of two ports. A model of the skid entries
       with the grant rules (a port with two head writes, then head writes
       from either entry in port order from the pointer, then ordinary writes
       by score min(wait, 7) + floor((8 - size) / 2), ties from the pointer,
       the second grant off the first one's bank, the pointer one past the
       last grant) predicts every pop, and so the ready of every port in every
       cycle. A lone write at port 7 first sets the pointer to port 0.
     - ``doc/specification.rst``, Arbitration. ``doc/interface.rst``,
       Handshake (ready registered, low with both entries full).
     - 33 (the score of another port used), 90 and 99 (control: port 5 with
       one entry not a candidate, a head write at port 0 not first while the
       pointer is at ports 1 to 5)
   * - Stalls beside other streams (``stall``)
     - The stall-flush trials (`Stall flush trials`_) with writes of the other
       streams beside the run, so that the run's last record is read several
       cycles after the others, alone or together with a record of another
       stream. Every line of the stalled stream is written at most once from
       the first commit of the run to the release.
     - ``doc/interface.rst``, Writes and their order in memory (a partial
       line when the stream stalls, another only for a later commit)
     - 2 (no record of stream 2 in the second read lane of schedule stage A
       counts as in flight, so a stall's flush request can rise two cycles
       early)

The figures of the mutant check with these checks are given under `Status`_.

Mutant 2 survived until commit 8fe77b5. Before the fix of review row L8 the
design itself sent a stall's flush early, so no check could tell the mutant
from the design. After the fix, the seven quiet trials (at 232e65a) and the
four trials beside six writes of each other stream (at b05f18a) still passed
with it, because in each trial of stream 2 the run's last record was read
alone in the first lane, or behind a record of its own stream. In the trial beside ten
writes of stream 3 and three of stream 0, that record is read in the second
lane beside one of stream 0, and the ``stall`` run fails on the mutant with
the line of stream 2 at 0x0300c209c0 written twice.

These survivors remain, because no check that the specification supports can
see them:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Reason
   * - 20
     - A displaced read pair loses the flush mark of its second lane. This
       shows only when that lane carries the first record after a context
       swap, a head write displaces exactly that pair, and the record's
       address continues the old context's open line (overlapping regions
       with equal offsets). No short test at the ports can place a
       displacement on one chosen pair, and the outcome would be a different
       split into lines.
   * - 29
     - Sets the flush mark of the second lane of stage A in cycles in which
       that lane holds no read. Every use of the mark is gated by the lane's
       valid bit, so no output changes. The proof did not end within the
       check's time.
   * - 98 (control)
     - The drain's quiet count steps 0, 3, 6, 5, 4, 7, so the drain ends
       after six quiet cycles instead of eight. The specification gives no
       length for the drain, only that every write response is received,
       which still holds.
   * - 103 (control)
     - ``pre_done_error`` is no longer gated by the core reset. It differs
       only between the fall of ``core_rst_n`` and the next ``core_clk``
       edge, while ``pre_done_valid`` is 0. ``doc/interface.rst`` requires 0
       from the first edge, and the flag has meaning only with
       ``pre_done_valid``.
   * - 108 (control)
     - A resume asks for no read in its one-cycle flag-load step, so the
       resume takes a little longer. The order and number of reads, and the
       restored state, are unchanged, and the duration of a resume is not
       specified.
   * - 109 (control)
     - The loops are also frozen while hold waits for the ports to close, so
       commits in those few cycles are late. The six-cycle assertion is off
       while the loops are frozen. On a quiet unit the window base shows the
       delay, and the next stepping's bench catches the same mutant with
       head writes taken just before a save request (`Results of the next
       stepping`_). The base bench has no such trial yet.

Status
------

The twelve runs passed the sign-off bench check at the trace reference
(2522db1). The Murphi models and their planted faults were run as
``model/README.rst`` records. CI runs the floorplan and scan check after
placement and the equivalence of the synthesized and placed netlists with the
RTL. The scan shift simulation and the four-state run pass as described
above.

The table gives the sign-off command's function checks (``signoff run
signoff/kalymnos_sou.toml -j 4 --only design,bench,coverage,mutants``, and
without coverage at 232e65a) and the trace comparison. Before the checks of
`Checks added for the mutants`_, CI runs of the sign-off command had reached
99.6% of lines and 97.8% of branches, with 24 of 30 drawn mutants and 14 of
20 in control logic caught.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - 611e567 (RTL of f1fee22)
     - 232e65a (seven quiet stall-flush trials)
     - 8fe77b5 (twelve trials)
   * - Design and bench
     - pass, 24.3 s of simulation
     - pass, 31.6 s of simulation on a loaded machine
     - pass, 35.5 s of simulation on a loaded machine
   * - Lines, branches
     - 99.6%, 97.8%
     - not run
     - 99.6% (1,619 of 1,626), 97.8% (713 of 729)
   * - Mutants caught, all (bar 85%)
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control (bar 70%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - Trace comparison
     - 12 of 12 runs matched
     - not run
     - 13 of 13 runs matched the patched reference

At 611e567 and at 232e65a the surviving mutants were 2, 20, 29, 98, 103, 108
and 109, and at b05f18a (eleven trials) the same. At 8fe77b5 mutant 2 is
caught by ``stall``, 13 and 14 were proved to change no output, and 15, 16
and 18 were set aside by the command's rule for RAM pins and scan mode, with
others drawn in their place. Layout results are in ``runs/runs.rst``.

On the closing layout, run flow-13 (commit c07e332), the whole sign-off run
passed the design, bench, coverage, equivalence, RTL, gate-level, crossing
and structure checks before the machine's memory limit stopped it
(``runs/signoff_flow13.rst``). The RTL check proved 91,629 of its 91,678
compare points and left 49, all bits of ``region_product_q``, to 20,000
random cycles. The scan shift passed all 16 chains on the routed netlist,
and the three four-state runs found no unknown control output. The mutant
check of that run did not report.

The same layout was signed off by the whole run rel-9 of commit 76a527c
(``runs/signoff_whole_76a527c.rst``): SIGNOFF PASS for ``kalymnos_sou``,
with bench 16 of 16, coverage 99.6% of lines and 97.8% of branches, mutants
28 of 30 and 16 of 20 in control (survivors 20, 29, 98, 103, 108 and 109),
gate-level runs 24 of 24, and the RTL check with the same 49 points of
``region_product_q`` on random cycles. Run rel-8 of aee2b8f gave the same
figures (``runs/signoff_whole_aee2b8f.rst``).

Next stepping runs
------------------

The next stepping (``kalymnos_sou_eco``) is verified with the same testbench
and reference model, changed to the rules of ``doc/interface.rst``, Next
stepping. The changes are the patch ``eco/02_bench_overflow.patch``, beside
the RTL patch ``eco/01_rtl_discard_overflow.patch``. ``make eco-source``
applies both to a copy of the base sources in ``build/eco/source``, so the
base testbench stays as it is, and ``eco/design.json`` names that copy for
the sign-off configuration ``signoff/kalymnos_sou_eco.toml``.
``make eco-bench`` runs its bench, coverage and mutant checks.

The model judges every head write with the buffer-end test, expects no byte
of a discarded write, adds its bytes to the pending offset and 1 to the
generated count, and keeps a flag per stream that a write of 1 to
``OVERFLOW`` clears when the write is issued. It judges a write as soon as
every write before it has been accepted, which is when it reaches the head
and, unless the loop is held, when it leaves it. Where a run holds a
crossing write at the head on purpose, it also holds the model's judgement
of that stream until its ``SIZE`` write has completed, so that the write is
judged when it leaves the head. After a resume the model judges the restored
head writes against the ``SIZE`` of that moment. The loop discards a head one
cycle after its failed check, at most one every two cycles, and a discard
leaves nothing on AXI, so the loop can still be discarding when the model
has finished. Every drain and quiesce of the bench therefore also waits until
the window base of each stream that has discarded reaches the model's head.
In runs without a discard the condition is always met, so their stimulus is
unchanged. The model does not follow ``STATUS.STALLED`` between a check and
its discard. Outside the phases below, the runs read ``STATUS`` only when the
unit is quiet, where it reads 0. The runs compare
``OVERFLOW`` with the model only when the unit is quiet, because a discard
while a clearing write is in progress has a free outcome. ``ID`` is expected
to read 0x50550002.

Two phases need an outcome that the model cannot judge in advance. There
the bench stops the model's judgement of one stream, holds the memory's
write channel, and lets the model judge once the port shows the outcome: the
``HEAD`` register in front of a full commit queue, or ``OVERFLOW`` after a
``SIZE`` write. While the judgement is stopped, the check that the window
base never passes the commit head is off for that stream. The bench also
times chosen writes from their handshake until the window base passes them,
with hold low or high. A write that nothing delays is taken off its head 4
cycles after its handshake, and the base passes it 10 cycles after the
handshake, as ``smoke`` checks for every slot.

The ``SIZE`` trials of review row E12 use that timing. The register file
performs a ``SIZE`` write in core cycle w (``doc/specification.rst``, Corner
cases in cycles). In each trial a ``SIZE`` write raises stream 2's buffer end
over a 32-byte head write that crosses the old one, and the head write is
offered a chosen number of core cycles after the ``SIZE`` write is issued.
The cycle k of its first check then gives one of five outcomes:

.. list-table::
   :header-rows: 1
   :widths: 10 18 44 28

   * - Class
     - First check
     - Outcome by the specification
     - Base passes the write
   * - 0
     - k up to w
     - fails, discarded in k + 1
     - 11 cycles after the handshake
   * - 1
     - k = w + 1
     - fails against the old value, held in w + 2 and w + 3, discarded in
       w + 4
     - 13 cycles after
   * - 2
     - k = w + 2
     - held, written in w + 4
     - 12 cycles after
   * - 3
     - k = w + 3
     - held, written in w + 4
     - 11 cycles after
   * - 4
     - k from w + 4
     - written in k
     - 10 cycles after

Every trial must fall in one class, and the class must not fall back as the
delay grows. A write taken off the head before the ``SIZE`` write's address
phase must be discarded, and one taken off after the write completed must
be written. In a class 1 trial, w is cycle 3 after the handshake. The
discard in w + 4 must end before the ``SIZE`` write completes on AHB-Lite,
and the completion must come at least 5 ns after the end of w. The first
trial offers the head write with the ``SIZE`` write and must fall in class
0, and the delay then grows by one core cycle until a trial falls in class 4.
The phase between the two clocks differs from trial to trial, so one step
of the delay can skip class 1. The sweep then steps back and tries again, up
to four times, and fails if no trial falls in class 1.
``tests/cases/eco/e12_probe.sv`` runs beside the bench in the four-state
simulator and prints the register file's ``SIZE`` writes and the loop's
checks and holds, so that the classes can be compared with the cycles inside
the design.

The bench also moves a core reset edge that its random source draws onto a
rising core clock edge by 10 ps. At such an edge the bench and the design
saw the reset in either order, and the check that every output is idle from
the first edge after the reset failed once in this way while the ``overflow``
run was extended. The ten unchanged runs draw no such edge, and
``make eco-trace`` shows their stimulus unchanged. The base bench still has
this race.

Ten runs of the base bench never reach the buffer end: ``smoke``,
``sustained``, ``random``, ``wrap``, ``contexts``, ``preempt``,
``axi_errors``, ``registers``, ``core_reset`` and ``fabric_reset``. They run
unchanged, with the same stimulus. ``registers`` reads ``OVERFLOW`` after
reset and after writing all ones to it, and expects 0 in both steppings.
``stall`` and ``preempt_stall`` are replaced by the two runs below, so the
bench keeps twelve runs. The second half of ``preempt_stall`` (saves whose
request edge brings new writes) does not depend on a stall and moves into
``overflow_preempt``. The stall-flush trials, which the base runs inside
``stall``, do not apply, since no stream stalls.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``overflow``
     - Every stream reaches its buffer end in four contexts in mid-traffic,
       with single discards and runs of discards, and the offset table words
       of the contexts swapped out. On stream 1 from offset 0 with ``SIZE``
       100: a write that ends exactly at the buffer end, 4 bytes at it, a
       zero-byte write and a field error at it, then ``SIZE`` written below
       the committed offset (zero-byte, field-error and 4-byte writes) and
       raised again, each context's offset and counter words read after the
       stream moves to another context. Two writes ready at the head
       together with the second crossing, and a crossing write followed by
       one that fits, which continues the open line. A discard of the first
       record after a context swap, with regions 64 bytes apart so that the
       next written record would follow the old context's open line: no
       AXI write may carry bytes of two contexts of the stream (review row
       E5). It runs once with the written record in the window, so that the
       discard retires beside it, and six times in contexts 10 to 21 with
       the written record pushed 18 to 28 cycles after the head, three of
       which retire the discard alone (row E10). On every stream in turn,
       the head held in front of a full commit queue while ``SIZE`` is
       lowered below it and raised again: the head is written after the
       release and ``OVERFLOW`` stays clear (rows E9 and E14). While the head
       alternates between a failed check and a zero-size check, ``STATUS`` is
       read until ``STALLED`` has read both 1 and 0 (at most 12 reads), its
       other bits must match the model, and ``OVERFLOW`` must be clear. Then
       stream 2 is held in the same way, ``HEAD`` and ``STATUS`` (``STALLED``
       0) are read while its head fits, ``SIZE`` is lowered to the head's
       committed offset, ``STATUS``, ``OVERFLOW`` and ``HEAD`` are read while
       the head waits, and the memory is released, so that the head and every
       write behind it are discarded. ``OVERFLOW`` bit 2 is then set and
       ``STATUS`` reads 0. The ``SIZE`` trials of row E12 on stream 2,
       described above, followed by the offset and counter words of the
       context. A crossing write held at the head by AXI back-pressure while
       ``SIZE`` is raised, which must be written (row E6). ``OVERFLOW`` read
       and cleared over AHB-Lite: each bit alone and all together, writes of
       0, of bits 31:4 and of another stream's bit. Stream 0 discarding in
       nearly every cycle while the value read is written back, which
       reaches the cover point of a discard and a clear in one cycle. The
       fabric reset alone twice and the core reset alone twice with flags
       set in mid-traffic (memory model and producers reset with the core),
       each with an ``OVERFLOW`` read in one trial and a clearing write in
       the other, in the first ``hclk`` cycle after the reset ends. After the
       fabric reset the read returns the flags and the write clears them.
       After the core reset both get ERROR, and the first OKAY read after the
       clear returns 0.
   * - ``overflow_preempt``
     - A save in mid-traffic while every stream discards, with the image's
       offsets and stalled bits (0) checked against the model, ``OVERFLOW``
       read during the save and two bits cleared during its clear. A second
       job that runs with room while the flags of the first stay set. A
       resume of the first job with ``SIZE`` lowered below its offsets, so
       that its restored and later writes are discarded with the restored
       pending offsets going on, and its table words read after the resume
       (row E7). A resume of the second job whose drain discards writes of
       the first. A core reset and then a resume, before ``SIZE`` is
       programmed and with ``CTRL.ENABLE`` 0, of an image with five head
       writes, which are all discarded and set ``OVERFLOW`` bit 0 (row E1),
       a save of the result, and the same image resumed after ``SIZE`` is
       programmed, which writes all five. Then the saves of
       ``preempt_stall`` whose request edge brings new writes. Last, a quiet
       save whose request is taken 2, 1 and 0 cycles after head writes of
       streams 0, 1 and 2. The loops freeze only for the walk, after the
       drain, so each of these writes must pass the window base 10 cycles
       after its handshake, although hold is high by then.
   * - Both new runs
     - The pending offset of a context is checked wherever the model sees
       it, in table words after swaps and in every save image, and at the
       end of the run ``OVERFLOW`` must match the model.

Three assertions hold in every run: the flag of a loop is set in the cycle
after each of its discards, a stalled head is discarded in every cycle in
which its loop is active and its queue has room (both in the RTL patch), and
the six-cycle limit counts from a discard as from a commit, since
``sou_latency_check`` follows the head sequence number. Cover points in
``sou_commit_loop`` record a discard and a clear of one stream in one cycle,
and a discard that retires beside the next entry.

``make eco-trace`` (``scripts/eco_trace_compare.sh``) builds the base RTL with
the base testbench and the patched copy with its own, runs the ten unchanged
runs on both with ``+trace``, and compares every output port in every core
cycle. Both must pass, and the next stepping must report no discard in each
run. The two values of ``ID`` are masked alike in ``ahb_hrdata``, because
every run reads ``ID`` while it waits for the clear.

Results of the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These results are for the second shape of the change, which discards one
cycle after the failed space check: the RTL patch of commit 3b94df0 and the
bench patch of commit fbc9f6e, with the fault cases of 173e3fd. All three
targets ran at commit 8b5e3bc with ``BENCH_JOBS=4``, on a machine shared
with other runs. The logs are in ``build/eco_bench.log``,
``build/eco_trace.log`` and ``build/eco_faults.log``, and the sign-off
reports in ``build/signoff_eco_bench``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make eco-bench`` (``signoff run signoff/kalymnos_sou_eco.toml -j 4
       --only lock,design,bench,coverage,mutants``)
     - All five checks pass. The twelve runs pass in 23.6 s of simulation
       together (``overflow`` 16,661 cycles, ``overflow_preempt`` 45,950).
       Coverage reaches 99.8% of lines (1,628 of 1,632) and 98.2% of
       branches (720 of 733). The mutant check catches 28 of 30 drawn
       mutants (93.3%, bar 85%) and 17 of 20 in control logic (85%, bar
       70%).
   * - ``make eco-trace``
     - All ten runs match in every output port in every core cycle, from
       ``smoke`` (2,552 cycles) to ``axi_errors`` (21,282), each passing on
       both steppings with no discard. ``ahb_hrdata`` holds an ``ID`` value
       in 20 to 176 cycles of each run, the same cycles in both.
   * - ``make eco-faults``
     - Each of the six fault cases fails ``overflow``.
       ``discard_drops_flush_mark.patch`` and
       ``discard_pair_drops_flush_mark.patch`` fail in the phase of row E5,
       ``discard_alone_drops_flush_mark.patch`` in the phase of row E10 (a
       line with bytes of two contexts after a discard that retired alone).
       With ``clear_wins_over_discard.patch`` the flag assertion fails in
       the phase that writes ``OVERFLOW`` back while stream 0 discards.
       With ``size_write_clears_stall.patch`` the class 1 trial of row E12
       is written with the base after 13 cycles, which fits no class, and
       no trial falls in class 1. With ``status_hides_stall.patch``
       ``STATUS.STALLED`` of stream 0 reads 0 in all 12 reads in front of
       the full queue. The runs without a fault pass in the same simulator.
   * - ``tools/equivalence.sh`` on the netlist of ``make eco-synth``
     - ``EQUIVALENT (exit 0)`` in 174 s with 4 threads, on the RTL patch of
       3b94df0, which is unchanged; again ``EQUIVALENT`` as the first step
       of ``make eco-layout-equivalence`` in the whole run rel-9 of 76a527c.
   * - ``tools/equivalence_paired.sh`` on the ECO layout (``make
       eco-layout-equivalence``, second step)
     - ``EQUIVALENT (exit 0)``, register by register, on eco-10, in the
       whole run rel-9 of 76a527c, on eco-16 (commit e5a78ce), and on
       eco-23, the ECO of the base with the register handshake mend (commit
       8063162), both steps on that base's ECO synthesis. On eco-7 it failed on the four flags'
       clock pins and on eco-9 on the register file's read data, each a
       fault of the ECO stage or patch (``runs/eco_stage.rst``).
   * - ``make eco-four-state`` (the three four-state runs on the patched
       RTL)
     - none unknown in ``smoke``, ``core_reset`` and ``fabric_reset``, at
       db9186c, at e5a78ce, and on the mended RTL at 8063162.
   * - Whole sign-off rel-16 on eco-23 (``runs/signoff_whole_eco23.rst``)
     - SIGNOFF PASS. Coverage 99.57% of lines (1,632 of 1,639) and 97.96% of
       branches (721 of 736); mutants 27 of 30 (90%) and 17 of 20 in
       control (85%). The survivors are 1, 20 and 30 of the whole draw and
       98, 103 and 108 in control: 20, 98, 103 and 108 are those of the
       table above. 30 (``sou_retire_scheduler.sv:232``) sets the flush
       mark of the second lane of stage A in cycles in which that lane holds
       no read, as mutant 29 of the table above does, and every use of the
       mark is gated by the lane's valid bit. 1 (``sou_retire_scheduler.sv:295``)
       drops a record of stream 2 in stage A from ``stream_in_flight``. By a
       reading of the RTL, not by a run: in the next stepping that signal
       feeds only the read path's idle hold (the stall's flush request is
       tied low), so the mutant shows only when a line of stream 2 has been
       idle for 16 cycles while its next record waited in the commit queue
       behind other streams' reads, and that record then moves to stage A
       alone; the hold drops for that cycle and the line goes out early. The
       base's bench reaches that case through the stall trials of row L9,
       which the next stepping's discard replaces. No test for it was added,
       so this is a known gap of the next stepping's bench.

The ``SIZE`` trials of row E12 in ``overflow`` (seed 1, the same in both
simulators):

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 14 12 12

   * - Delay
     - Handshake after the address phase
     - Outcome
     - Base after
     - Class
     - Trials
   * - 0 to 4
     - -2.240 to 2.162 ns
     - discarded
     - 11 cycles
     - 0
     - 5
   * - 5
     - 2.707 ns
     - discarded
     - 13 cycles
     - 1
     - 1
   * - 6
     - 4.363 ns
     - written
     - 12 cycles
     - 2
     - 1
   * - 7
     - 5.463 ns
     - written
     - 11 cycles
     - 3
     - 1
   * - 8
     - 6.563 ns
     - written
     - 10 cycles
     - 4
     - 1

In the class 1 trial the discard in w + 4 ends 7.016 ns before the ``SIZE``
write completes, which is 11.460 ns after the end of w, against the 5 ns
that the specification gives as the least. No step of the delay skipped a
class, so no trial was repeated. ``tests/cases/eco/e12_probe.sv`` on the same
run shows the class 1 trial inside the design: the handshake in cycle 9029,
the ``SIZE`` write performed in 9032 (w), the failed check in 9033, the loop
held in 9034 and 9035 with its stalled flag set, and the discard in 9036.
The classes 0, 2, 3 and 4 match the probe's cycles in the same way. The
trials cover one phase between the clocks each, so the least completion time
of 5 ns, where the margin over the discard is 0.6 ns, was not reached.

Between failed checks and their discard, ``STATUS.STALLED`` read 1 in 1 to 3
reads and 0 in 1 or 2 reads of each stream in front of its full queue, and 1
and 0 once each for stream 2 before its discard. Its other bits, ``OVERFLOW``
and ``HEAD`` read the values that the specification gives. The three head
writes of ``overflow_preempt`` taken 2, 1 and 0 cycles before the save
request passed the window base 10 cycles after their handshakes.

``make eco-faults`` applies each fault case to a copy of the patched
sources and runs ``overflow`` in the four-state simulator (seed 1), and fails
if the run passes. The first mutant check of these patches (bench patch of
commit f07a2e1) let mutant 2 survive, a flag set from the stalled flag alone
in loop 2 (``doc/design_review.rst``, row E14), which the run that holds each
stream's head in front of a full queue now catches. The five mutants that
survive are the survivors of the base stepping under new numbers, for the
reasons given under `Checks added for the mutants`_: 4 (base 20, the flush
mark of a displaced pair's second lane), 29 (base 29, the flush mark of an
empty lane), 98 (base 98, the drain's quiet count), 103 (base 103,
``pre_done_error`` before the first core edge of a reset) and 108 (base 108,
no read in the flag-load step of a resume).

Mutant 109 (control) inverts bit 0 of the constant in ``state != HOLD`` in
the logic of ``walk_enable`` (``sou_preempt.sv``, line 709). ``HOLD`` is 1,
so the term reads ``state != IDLE``, and ``walk_enable`` is also high in
``HOLD``, while the ports close. The loops then freeze for a few cycles
before the drain, and a head entry that becomes eligible in them retires
late. By the specification the loops freeze only for the walk, which
follows the drain (Preemption, step 4), and they retire during the drain as
at any other time (Next stepping, Preemption and swaps). So the mutant is
not equivalent. The window base shows it, because a head write that
nothing delays passes the base 10 cycles after its handshake. It survived
because no run took a head write on a quiet unit in the two cycles before a
save request's edge, and the existing quiet saves present their writes at
that edge, which retire after the freeze. The RTL assertion that no stream
state is read or loaded in the cycle after a retire also fails under the
mutant in ``overflow_preempt``, but the mutant check simulates the RTL
without its assertions. The last save of ``overflow_preempt`` now takes head
writes of streams 0, 1 and 2 two, one and no cycles before the request edge.
With the mutant the base passes them after 13, 12 and 12 cycles instead of
10, and the mutant check of commit 8b5e3bc reports 109 caught by
``overflow_preempt``. The base bench has no such trial, so base mutant 109
still survives there (`Checks added for the mutants`_).
