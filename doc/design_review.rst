Design review
=============

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it and recomputing its budgets. Rows R1 to
R11 are the findings of that review. The fixed plan was reviewed again, and
rows S1 to S4 are the cases that still failed. Rows L1 to L10 are later
findings, from writing the specification and from the RTL and its
testbench; each of L1 to L10 changed the design. Rows C1 to C7, under
`Closure of the base stepping`_, come from a reading of the routed base
layout before its closing sign-off. Rows E1 to E8, under
`Next stepping`_, review the text of the next stepping, and rows E9 to E14
the second shape of its change, which discards one cycle after the failed
space check. Every fix is part of the specification
(``doc/specification.rst`` and ``doc/interface.rst``).

The last column names the testbench runs by their ``test=`` names, the RTL
assertions, and the Murphi model configurations and planted faults
(``make model``, ``make model-faults``) that cover each case. The models run
at depths 2 to 8, not at the design's depth (``doc/verification.rst``). The
six-cycle assertion and the one-access-per-bank assertion are active in every
run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Front end 0 sends stream 1 sequence 300 and then stream 0 sequence 0.
       Front end 1 sends stream 0 sequence 300 and then stream 1 sequence 0.
       With the window rule stated per front end, both port heads are out of
       window, each sequence 0 waits behind the other port's head, and every
       port stops. A depth of 192 and a buffer-end stall give the same result.
     - serious
     - The unit drives each stream's window base to both edges. A front end
       presents a write only when it is less than ``WINDOW_DEPTH`` ahead of
       the last base it sampled, so every presented write fits its window.
     - Protocol model: ``protocol_run``, ``protocol_run_depth3`` and
       ``protocol_preempt`` (depths 2 and 3, stream 0 stalled at its buffer
       end) find no deadlock, and ``protocol_fault_base`` (front ends that
       ignore the base) deadlocks. ``test=random`` (front ends that lag the
       base), ``test=stall``, ``test=preempt_stall``.
   * - R2
     - The bank-busy mask reached the arbiter one cycle late. Reads of stream
       0 banks 0 and 1 for cycle 12 were fixed in cycle 10, while the arbiter
       in cycle 10 granted slot 12 (bank 0) for a write in cycle 12. Bank 0
       got a read and a write in one cycle and one was lost.
     - serious
     - Reads are fixed three cycles before the access, and the arbiter sees a
       registered mask of the banks read in the cycle that its grants write.
     - Pipeline model: ``pipeline_one_stream`` and ``pipeline_two_streams``
       (one access per bank), and ``pipeline_fault_late_mask`` is caught.
       One-access-per-bank assertion in every run, ``test=sustained``,
       ``test=random``. No single-stream run yet.
   * - R3
     - No storage held an entry's context. Stream 1 entries 40 (context 3)
       and 41 (context 9) retired together at context 3's offset, and context
       9's offsets did not move.
     - serious
     - Each entry keeps a 5-bit context in flops beside its valid bit and size
       code. A two-entry run ends at a context change, and the stream swaps
       its offsets. The spine is widened to about 65 um.
     - ``test=contexts`` (adjacent entries of different contexts, a change at
       the window wrap, overlapping regions, table words after swaps),
       ``test=stall`` (a stall right after a context change). The models leave
       contexts out.
   * - R4
     - With eight ports valid and two grants per cycle, a write that was next
       in order and had just arrived waited four or more cycles for a grant,
       and became eligible 7 to 11 cycles after its predecessor committed.
     - serious
     - Head writes are granted before all others, from either buffer entry,
       and take their bank ahead of a scheduled read.
     - Six-cycle assertion (``sou_latency_check``) in every run,
       ``test=sustained``, ``test=random`` (head writes of four streams at two
       and three ports). The pipeline models hold a five-cycle bound with up to
       two streams, also with head writes from entry 0 only, so they give no
       case for this rule.
   * - R5
     - At depth 192 with slot = sequence mod 192, sequence 65,482 and
       sequence 10 shared slot 10 across the 16-bit wrap. A depth that is not
       a multiple of 4 also put two consecutive slots in one bank at the
       window wrap.
     - serious
     - A slot is the read slot plus the sequence distance from the read
       sequence number, wrapped at ``WINDOW_DEPTH``, which must be a multiple
       of 4.
     - ``test=wrap`` (every stream across the 16-bit wrap and the window wrap
       at depth 192). Protocol model ``protocol_run_depth3`` (depth 3, sequence
       modulo 4), and ``protocol_fault_slot`` (slot as sequence mod depth) is
       caught. The pipeline model checks the bank layout at depths 4 and 8.
   * - R6
     - A save requested during a buffer-end stall did not finish. Writes past
       the full window sat in the port buffers and could not enter it, so
       ``pre_done_valid`` did not rise.
     - serious
     - With R1, every presented write fits its window. The drain ends when
       each stream is idle or stalled at its buffer end, and the save keeps
       the entry flags and stream state.
     - ``test=preempt_stall`` (save during a stall with writes in flight,
       resume, resize, every write checked). ``protocol_preempt`` (cover: a
       save with a stalled stream and a write held beyond the window).
   * - R7
     - The register handshake lost step on one reset alone. After an odd
       number of accesses, a core reset returned the acknowledge toggle to 0,
       so the core replayed the last write or the next access completed at
       once with stale data. A fabric reset alone made the core see a request
       that was not made.
     - serious
     - The handshake is reset only when both domains are in reset. The core
       end answers every request during core reset or clearing with an error,
       and the slave returns ERROR.
     - ``test=core_reset``, ``test=fabric_reset`` (odd and even access counts,
       an access pending, an access in the first cycle after the reset), and
       both resets together after an odd count in ``test=core_reset``. The
       models leave resets out.
   * - R8
     - A core reset alone with AXI writes outstanding dropped ``wvalid`` for
       an accepted address, so every later line's data went to the previous
       line's address. A producer that held valid through the reset was later
       out of window.
     - serious
     - The AXI slave and the front ends' sequence state are reset with
       ``core_rst_n``. The interface specification states it.
     - ``test=core_reset`` (memory model and producers reset with the core,
       mid-traffic and during a save, first writes after the reset checked).
   * - R9
     - An address phase in the first cycle after ``hresetn`` rose was lost,
       because the slave was held in reset two more cycles by a synchronizer
       and ended the data phase with OKAY.
     - serious
     - ``hresetn`` is used directly. The system releases it synchronously to
       ``hclk``, as AHB-Lite specifies.
     - ``test=fabric_reset`` (transfers in the first, second and third cycle
       after the reset).
   * - R10
     - Cells were to be counted at synthesis, but the target counts them as
       placed. Port buffers, the clock tree and hold buffers add 5,000 or
       more, and with the context flops the placed count nears 65,000 at
       depth 256.
     - serious
     - ``WINDOW_DEPTH`` is set from the estimated placed count. If 192 still
       leaves it well above 50,000, the planned size is corrected with the
       measured figure and no function is cut.
     - First synthesis at commit 67679d9: 117,135 cells at depth 256 and
       108,279 at 192, so the depth was set to 192 and the planned size
       corrected (specification, Size). After the area pass 92,449 cells
       (commit f1fee22), and 131,066 cells as routed in run ``flow-3``
       (``runs/runs.rst``).
   * - R11
     - Three port and macro budgets left out flop setup and the capture-clock
       derate, each 36 to 41 ps too generous.
     - minor
     - The budgets are 464 ps (producer input), 559 ps (AXI ready) and 759 ps
       (SRAM read to channel register).
     - Layout runs ``flow-1`` to ``flow-3`` (setup at SS and hold at FF with
       scan flops, clock gates, OCV and uncertainty, ``runs/runs.rst``) and the
       sign-off timing of ``flow-1`` (``runs/signoff_first_layout.rst``).
   * - S1
     - Port 2 holds valid for stream 0 sequence 40 when a save begins. The
       ports close with the write still presented. When the ports reopen for
       the next job, the write is accepted as sequence 40 of that job.
     - serious
     - The unit drives ``prodw_hold`` and ``prods_hold``. While hold is high
       the front ends present no new write, and the unit keeps accepting until
       every ``prodN_valid`` is low, so the write belongs to the saved job and
       is saved with it.
     - ``test=preempt`` (writes waiting at the ports when the save begins),
       ``test=preempt_stall`` (writes presented at the request edge, one behind
       full port buffers). ``protocol_preempt``, and ``protocol_fault_hold`` is
       caught.
   * - S2
     - A head write granted in cycle 10 takes stream 0 bank 1 in cycle 12
       from a read, which moves to cycle 13. The arbiter in cycle 11 still
       sees the old mask for cycle 13 and grants a write to the same bank, so
       bank 1 gets a read and a write in cycle 13.
     - serious
     - The whole read schedule from the displaced read onwards waits one
       cycle. The scheduler issues nothing in that cycle, so the mask for the
       next cycle shows the delayed read.
     - One-access-per-bank assertion in every run, ``test=sustained``,
       ``test=random``. Pipeline models, with ``pipeline_fault_mask`` and
       ``pipeline_fault_hold`` caught.
   * - S3
     - After a save, the windows and heads keep the saved job's state and the
       ports stay closed. The front ends still hold the old base (1,000, say),
       so the new job's sequence 0 is out of window and no write is presented.
     - serious
     - A completed save returns windows, stream state and tables to the reset
       state and reopens the ports. The front ends drop their base copies
       while hold is high and use the base they sample when it falls.
     - ``test=preempt`` (a new job after the save, then a resume of the saved
       job), ``test=preempt_stall``. ``protocol_preempt``, and
       ``protocol_fault_clear`` is caught.
   * - S4
     - Port 0 holds head writes of streams 0 and 1, and ports 3 and 5 hold
       head writes of streams 2 and 3. If ports 3 and 5 are granted first and
       a port gets one grant per cycle, stream 1 is granted in the third grant
       cycle and becomes eligible seven cycles after its predecessor commits.
     - serious
     - A port holding two head writes gets both grants, ahead of other head
       writes. The registered copy of the heads is the one spare stage, and
       no wire stage may be added on the head-write path.
     - Six-cycle assertion, ``test=random`` (head writes of four streams at two
       and three ports). The models never have three or four head writes at
       once.
   * - L1
     - The plan freed a slot when its read was fixed at R-3, although a head
       write can still displace that read by a cycle. The slot then counts as
       free while its entry is unread, and only the bank mask keeps a write
       of the next pass off it before the read. No concrete failing sequence
       was worked out.
     - minor
     - The read pointer advances and the valid bit clears at R0, the cycle of
       the SRAM read. Save reads move neither.
     - Model compare in every run (an overwritten entry would reach memory).
       Not reached by the models, which free a slot at R-3 and whose queues
       never let the head run a window ahead of the read pointer.
   * - L2
     - The save area put the counter table at 0x0D00 + 4 × w. Its 256 words
       run to 0x10FF and overlapped the window data of stream 0 from 0x1000.
     - serious
     - The counter table moves to 0x9000 + 4 × w, and the image spans 0x9400
       bytes. 0x0D00 to 0x0FFF is unused.
     - ``test=preempt`` and ``test=wrap`` (image layout against the model, a
       resume of a preloaded image).
   * - L3
     - Each end of the register handshake learns of the other domain's reset
       through a two-flop synchronizer. Two resets that overlapped for less
       than that delay reset only one end, which left the toggles out of step
       as in R7.
     - serious
     - The fabric end alone decides that both domains are in reset, and both
       ends act on that one decision: the core end takes it through a
       synchronizer, and the fabric end holds its end in reset until the core
       end has taken it and left its reset again (``doc/specification.rst``,
       Clocks and resets). Overlaps of at least 4 ``hclk`` cycles always
       count as together; a shorter one counts as together or as two resets
       alone, at both ends alike. ``core_rst_n`` stays low for at least 4
       ``core_clk`` cycles.
     - ``test=core_reset``: both resets together after an odd access count,
       then 42 trials of overlaps below 4 ``hclk`` cycles, 13 with the fabric
       reset released first, 6 with the core reset released first and 2 with
       both falling in one ``hclk`` cycle during a read's data phase, each
       after an odd and an even count, with an access in the first ``hclk``
       cycle after the resets and an ERROR answer required. The RTL before
       the mend fails its third trial (0.7 ns, fabric reset released first,
       odd count) with OKAY.
   * - L4
     - During a context swap the loop did not advance the read pointer. Reads
       performed while the swap loaded were lost, and the window base fell
       behind.
     - serious
     - The read pointer advances by the reads performed in every cycle,
       swap cycles included (commit 8177d40).
     - ``test=contexts``, ``test=stall``, with the window bases checked
       against the model when the unit is idle. The models leave swaps out.
   * - L5
     - The walk stream was registered inside the commit engine, so in the
       first walk cycle of a stream its window still showed the loop's head.
       The first flag pair of each stream was read from its head, not from
       slots 0 and 1.
     - serious
     - While the loops are frozen every window shows the walk slots, and the
       walk stream only picks which flags come back (commit 561e433).
     - ``test=preempt``, ``test=preempt_stall``, ``test=wrap`` (every save
       image against the model).
   * - L6
     - After the drain the frozen loops report the walk slots and not their
       own idle state, so the end of a save waited on the flags of whatever
       slots the walk showed last.
     - serious
     - The end of the image waits for the ports, the arbiter, the read path
       and the AXI master alone, quiet for 8 cycles in a row (commit
       0c417da).
     - ``test=preempt``, ``test=preempt_stall``, ``test=registers`` (a save
       that waits for ``ENABLE``).
   * - L7
     - The sign-off crossings check of the routed layout found the raw
       ``core_rst_n`` reaching 9,044 core registers in the functional mode.
       Synthesis had mapped the test-mode reset selection to an
       OR-AND cell with a redundant term on the pin, which case analysis on
       ``test_mode`` does not cut. The port cycles did not change.
     - moderate
     - The selection in ``sou_reset_sync`` is one kit cell (AOI22) that
       synthesis keeps as written, so that with ``test_mode`` at 0 the pin
       reaches only the synchronizer. This is the one RTL change after the
       freeze; the trace comparison matches on every run.
     - ``test=core_reset``, ``make four-state``, the sign-off crossings check.
   * - L8
     - Found while a check for mutant 2 was written (``doc/verification.rst``,
       Coverage and mutants). When a stall begins while the last record
       committed before it is still being read, the stall's flush request
       counted the reads only up to stage R0. The flush left one cycle
       before that record reached the line packer, and the record went out
       as a second partial line of the same address. Every byte was still
       written once with its strobe, so memory contents and order were
       right, but the stall cost one more AXI write than the interface text
       on stall flushes allows. Six of seven trials failed, each with one
       line written twice.
     - minor
     - The read path holds a stall's flush request until the line packer
       has taken every record of the stream past R0, counted per stream
       (commit 2f949e8). The port cycles change only across such stalls, so
       the trace reference takes the same fix as a patch
       (``tests/cases/trace/stall_flush_hold.patch``).
     - ``test=stall`` (the twelve stall-flush trials after its traffic) and
       ``test=stall_flush`` (the trials alone, ``make stall-flush``). The
       trace comparison of commit 8fe77b5 matches the patched reference in
       all thirteen runs (``runs/trace_comparison.rst``).
   * - L9
     - Found while the stall-flush trials were extended. Stream 2 commits
       five 12-byte writes up to its buffer end while the other three
       streams each send twelve 32-byte writes. Their read pairs go first,
       and the last record of the run waits in its commit queue for more
       than 16 cycles after the packer took the stream's previous record.
       The packer's idle flush then sends the open line without it, and
       the record goes out as a second partial line of the same address.
       As in L8, memory contents are right and one AXI write is added. The
       interface text sends a second partial line only for a later commit,
       and this record was committed before the flush.
     - minor
     - The packer's idle flush of a stream now also waits while a record of
       the stream is in its commit queue, in the read stages or not yet
       taken by the packer (commit baebf16, merged in the closing commit of
       the base). ``sou_commit`` reports the queued and in-flight records
       per stream (``records_queued``), and the read path registers them
       together with its own held count (``idle_hold_q``). The port cycles
       change wherever an idle flush met a queued record, so the trace
       reference takes the same fix as a second patch
       (``tests/cases/trace/stall_idle_hold.patch``).
     - ``test=stall_idle_flush`` (``make stall-idle-flush``): stream 2
       stalls after five 12-byte writes beside twelve writes of each other
       stream, and its line now goes out once. It and the new stall-flush
       trial failed on the RTL of commit e194f41, the last before the fix
       (``doc/verification.rst``, Stall flush trials), and
       ``signoff/pending`` held the row until the fix. The same case is one of the stall-flush trials, so ``test=stall`` in the
       bench and ``test=stall_flush`` run it too. The trace comparison is
       given in ``runs/trace_comparison.rst``.

   * - L10
     - A write whose address phase was taken behind a read's wait states, cut
       by a fabric reset before the master drove its data, was launched to
       the core at the first ``hclk`` edge in reset with the ``HWDATA`` of
       that cycle, so the register took a value that was never written.
     - serious
     - No request leaves the fabric side at an edge where ``hresetn`` is low:
       the slave's request and the handshake's launch both carry ``hresetn``.
     - ``test=fabric_reset``: a ``SIZE`` write behind a ``HEAD`` read's wait
       states, cut by fabric resets of one, two and three edges while
       ``HWDATA`` still carries the read's value; both later ``SIZE`` reads
       must return the old or the written value. The RTL before the mend
       returns the stale ``HWDATA`` (``0xBAD00152``) with OKAY.

Closure of the base stepping
----------------------------

The routed base layout of run flow-10 was read again before its closing
sign-off, and the rows below are what that reading found. Each names its
cause, its fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Finding
     - Fix
     - Shown by
   * - C1
     - ``make stall-flush`` failed, 6 lines written twice in 7 trials
       (row L8). The run stood outside the bench.
     - Row L8. The bench holds twelve runs at most, so the trials run inside
       ``test=stall`` once its traffic has drained (commit de5b4e2).
     - The sign-off bench check, and the trace comparison against the
       patched reference (``runs/trace_comparison.rst``).
   * - C2
     - The sign-off RTL check listed ``u_arbiter.head_slot_q`` under
       ``[[retimed]]``, although synthesis had not moved it. Only the bank
       bits of each head slot were read, and synthesis kept the other 24
       bits as flops that the RTL drives from nothing visible to the check,
       which then paired them with nets that read 0.
     - The arbiter registers only the bank (``head_bank_q``), which is
       exact in every state and saves 24 flops (commit 70b5a62), and the
       entry goes (d7e7c2d).
     - ``make equivalence``, the trace comparison, and the sign-off RTL
       check of flow-13 (``runs/signoff_flow13.rst``), which passed with no
       ``[[retimed]]`` entry.
   * - C3
     - Arrays of vectors whose low index is not 0 (``base``, ``stride``,
       ``open_address``, ``last_end`` and the line FIFO's address) kept their
       bit numbers in the netlist, while the sign-off RTL reader numbers them
       from 0, so the register-by-register proof paired wrong bits.
     - The arrays are numbered from 0 with the same address bits, a
       cycle-exact change (commit d5116fd), and their ``[[retimed]]`` entry
       goes (39883ed). No ``[[retimed]]`` entry is left.
     - As C2.
   * - C4
     - Register skew at SS was 30.7 ps on flow-10, and 40.2 ps on the layout
       of the RTL above (flow-12), where the latest registers sit behind
       SLVT buffers and no clock gate.
     - A clock gate stage after routing (commit 3e4438b), a trim of late
       branches on the global routes, and a swap of the buffers above the
       earliest registers to LVT after routing (c07e332).
     - 29.0 ps on flow-13 (``runs/clock_skew_closing.rst``).
   * - C5
     - A probe of the router's check found 125 markers in the die's west
       20 um, where the router had counted none.
     - None needed. Every marker lies on the probe's tile edges and none is
       found with the tiles moved by half a tile.
     - ``runs/drc_probe.rst``, and the sign-off drc check, which passes on
       three further draws of windows on flow-13 (seeds 11, 12 and 13,
       ``runs/drc_seeds_flow13.rst``).
   * - C6
     - No run record (``runs/signoff.csv``) existed, so the record check
       could not run.
     - Open. The whole run of flow-13 with ``--record`` was stopped by the
       machine's memory limit before its record was written
       (``runs/signoff_flow13.rst``).
     - The next whole run, with the machine otherwise idle.
   * - C7
     - CI took 35 to 38 minutes against its 20-minute aim, with its steps in
       sequence.
     - The steps run side by side within a budget of cores (commits 3279c0c,
       65c7f9a, 9cc1fbd).
     - 25.2 minutes on a clean clone of be07887, on a machine shared with a
       whole sign-off run (load 22 to 25).

Next stepping
-------------

The text of the next stepping (``kalymnos_sou_eco``) was reviewed before its
RTL change was written. The cases below were worked through
``doc/specification.rst`` and ``doc/interface.rst``, both in their sections
Next stepping, and through the plan in ``doc/verification.rst``, Next stepping
runs, cycle by cycle where the text gives cycles. Rows E1 to E8 are the faults
found. Each is fixed in the text or in the patches of ``eco/``, and each is
covered by a run of the next stepping's bench (``doc/verification.rst``, Next
stepping runs). Several other cases gave the outcome that the text
states, checked against the base RTL. These were a head write that arrives
while its predecessor is discarded, a two-entry retire whose second entry
crosses the buffer end, a context swap with a flag set, each reset alone with
an access to ``OVERFLOW`` in the first cycle after it, and zero-byte and
exactly fitting writes at the buffer end. By the text's own list of changes,
the change takes four flops and about 55 gates, plus repeaters on the eight
wires between the spine and the register file (about 300 um each). This is an
estimate made without the netlist, and it stays near the planned 80 gates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The saved image of stream 0 has a committed offset of 0x200 and five
       valid 32-byte entries at the head (sequence 40 to 44). A core reset
       returns ``SIZE`` and ``CTRL.ENABLE`` to 0. After the clear,
       ``pre_req_ready`` is high, and the command processor resumes the
       image before software programs the stream. Hold falls in cycle h,
       and the loop is active from h + 1. It judges entry 40 against
       ``SIZE`` 0, and all five entries are discarded, one per cycle while
       the queue has room. ``OVERFLOW`` then reads 0x1 while
       ``CTRL.ENABLE`` is still 0. The base stepping stalls at entry 40 and
       writes all five after the ``SIZE`` write. The interface row for a
       core reset alone says that no write can be discarded before
       software sets ``CTRL.ENABLE``. No rule places the resume after the
       configuration.
     - moderate
     - The core reset row of ``OVERFLOW`` says that a resume can restore head
       writes that are judged, and discarded, while ``CTRL.ENABLE`` is 0. The
       interface (Preemption and context swaps) requires ``BASE``, ``SIZE`` and
       ``STRIDE`` of every stream to be programmed before a resume is
       requested.
     - ``overflow_preempt``: a core reset, then a resume with ``SIZE`` 0 and
       ``CTRL.ENABLE`` 0 of an image with five head writes, which sets
       ``OVERFLOW`` bit 0, and a save whose image holds the offsets against the
       model. The same image resumed after ``SIZE`` is programmed writes every
       entry.
   * - E2
     - A driver must handle a buffer end in two different ways. In the base
       stepping it raises ``SIZE`` after ``STATUS.STALLED``, and in the next
       stepping it reads and clears ``OVERFLOW``. The interface also accepts
       a resumed image only from the same stepping. Until a stream reaches
       its buffer end, every register reads the same in both steppings.
       ``ID`` is 0x50550001, ``OVERFLOW`` and ``STATUS.STALLED`` read 0, and
       a write of 0xF to ``OVERFLOW`` changes nothing that can be seen.
       Software can learn the stepping only by losing a write (next
       stepping) or stalling a stream (base). The text calls ``ID`` the
       block ID and revision, yet keeps it the same in both steppings.
     - moderate
     - ``ID`` reads 0x50550002 in the next stepping. Bits 31:16 (0x5055) name
       the block, and bits 15:0 give the stepping, 1 for the base and 2 for the
       next (`Block ID in the next stepping`_). The RTL patch changes the
       constant in ``sou_regs``.
     - The start-up of every run of the next stepping, which polls ``ID`` until
       the clear ends, and ``registers`` expect 0x50550002. ``make eco-trace``
       masks the two values alike in ``ahb_hrdata``.
   * - E3
     - In core cycle k the register file performs a write of 0x1 to
       ``OVERFLOW``. In the same cycle loop 0 discards sequence 200, a
       16-byte write at a committed offset equal to ``SIZE`` (0x1000). The
       text leaves bit 0 set at the end of k. A flag built as
       (discard | overflow) & !clear would clear it instead. At the ports,
       the discard falls between the address phase and the completion of
       the clearing write. There the interface leaves the outcome free and
       the model accepts either one, so this fault passes every planned run
       and would survive as a mutant.
     - minor
     - The RTL patch adds to ``sou_commit_loop`` an assertion that a discard is
       followed by a set flag in the next cycle, and a cover point for a
       discard and a clear of one stream in one cycle.
     - ``overflow``, which holds stream 0 at its buffer end with a discard in
       nearly every cycle while the value read from ``OVERFLOW`` is written
       back, and reaches the cover point. The assertion is active in every run.
       With the clear winning (``tests/cases/eco/clear_wins_over_discard.patch``)
       the assertion fails 12 times in that phase of ``overflow``, once for
       each clear written back.
   * - E4
     - The queue records of a loop are clocked through ``u_record_gate``.
       Their gated leaves sit in the spine beside the loop, as do its
       ungated leaves. The text places the flags "on the loops' own clock
       leaves", which includes a gated leaf. Suppose the flag of stream 2
       is joined to the leaf of record 1. A discard whose record enters
       queue position 2 leaves that clock off, so the flag is not set. A
       clear in a cycle without a load of record 1 is also missed.
     - minor
     - The specification (Overflow flags) names the leaf. Each flag
       (``overflow_q``) must be on an ungated ``core_clk`` leaf that also
       clocks the loop's state registers (``head_seq_q``), never on a leaf
       behind ``sou_clock_gate``.
     - Equivalence of the ECO netlist with the changed RTL, and ``overflow`` on
       the ECO netlist in the sign-off gate simulation. Both belong to the ECO
       stage and had not been run when this row was closed.
   * - E5
     - Stream 0 has ``BASE`` 0x10000 and ``STRIDE`` 64, so its context
       regions overlap. Context 1 has committed 32 bytes, and context 0 then
       commits 96, which leaves context 0's partial line at 0x10040 holding
       bytes 0x10040 to 0x1005F. ``SIZE`` is then lowered to 40, and two
       context 1 entries follow. The first has 12 bytes (32 + 12 > 40) and
       is discarded, and it is the first record after the swap. The
       second has 8 bytes and is written at 0x10060. The discard drops the
       flush mark. The 8-byte record follows the open line and joins context
       0's line, so no line is sent at the context change. The interface
       (Next stepping, step 1 and the paragraph on partial lines) says that
       the stream flushes at a context change. The specification says that
       the next written record does not follow the old line. Without
       overlapping regions, a context whose buffer is full discards every
       entry, and the old line waits for the 16-cycle idle flush.
     - minor
     - The RTL patch keeps ``flush_next_q`` set through a discard and clears it
       only on a retire that keeps its bytes, the term that already loads the
       committed offset, so the next written record carries the mark. The
       specification (Line state after a discard) says so.
     - ``overflow``, with the case above on stream 3 (regions 64 bytes apart).
       The model counts the AXI writes that carry bytes of two contexts of one
       stream, and the phase allows none. With the mark cleared by the discard
       (``tests/cases/eco/discard_drops_flush_mark.patch``) the run fails there.
       Row E10 gives the mark's path in the second shape.
   * - E6
     - On stream 1 the committed offset and ``SIZE`` are both 0x800, and
       write 70 (32 bytes) is valid at the head. The memory holds
       ``axi_awready`` low. The line FIFO, the pair queue and the commit
       queue fill, so the loop cannot take write 70 off the head. Software
       writes ``SIZE`` 0x1000, the write completes, and then the memory is
       released. The loop takes write 70 off the head, judges it against
       0x1000 and writes it, and the meeting row for a ``SIZE`` write
       agrees. The bullet under Discarded writes says that a ``SIZE`` write
       sets the space only for the writes that reach the head after it.
       Under that rule write 70 is discarded. A model that judges a write
       when it reaches the head, as the present reference model does,
       follows the bullet.
     - minor
     - The bullet now uses the meeting row's term (taken off the head). The
       verification plan says that the model judges a write when it leaves the
       head, and that a run which holds a write at the head holds the model's
       judgement with it.
     - ``overflow``, with a crossing write held at the head by AXI back-
       pressure while ``SIZE`` is raised. The write is written, and no write of
       the stream is discarded. In that trial the loop stops at a write that
       fits, because the queues fill before the crossing write comes to the
       head, so a second trial on every stream lowers ``SIZE`` below the held
       head and raises it again. There the head fails its check in front of
       the full queue, is written after the release, and sets no flag (rows
       E9 and E14).
   * - E7
     - Context 2 of stream 0 discards 24 bytes, so its pending offset is 24
       above its committed offset. A save clears the tables and the stream
       state, and a resume of that image restores both offsets. The pending
       offset is again 24 ahead, although no write has been discarded since
       both offsets were last 0, at the save's clear. The interface says
       that the difference counts the bytes discarded since both were
       last 0.
     - minor
     - The interface (Buffer end) says that the difference counts the bytes
       discarded in the context over the life of the running job, and that the
       image carries it across the job's saves and resumes.
     - ``overflow_preempt``, which reads the table words of a context after a
       save and a resume of a job that discarded in it, and checks every save
       image.
   * - E8
     - In the sustained setup (``doc/interface.rst``, Sustained throughput),
       stream 0's ``SIZE`` is set to 0. Its window drains at the discard
       rate, so ports 0 and 4 go on offering writes. Each of them is
       granted, written to its window, retired and read at R0, as written
       writes are, and stream 0's head writes go ahead of every ordinary
       write. Streams 1 to 3 therefore get fewer than two 32-byte writes per
       cycle, and the W channel falls below 64 bytes per cycle. With a
       quarter of the grants, the rate is about 48 bytes per cycle (an
       estimate). In the base stepping, stream 0 stalls, its front ends stop
       at the window base, and the other streams get every grant. The
       meeting row says that the other streams are not affected.
     - minor
     - The meeting row says that the other streams keep their order and data,
       and that they share grants and reads with the discarding stream, whose
       writes use them as written writes do.
     - ``overflow``, which checks the other streams against the model while one
       stream discards. No run measures the rate during a discard.

Second shape of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first shape of the change decided the discard in the cycle of the space
check, which the base netlist has no net for, and its netlist patch reached
764 cells (``runs/eco_stage.rst``). The second shape keeps the base's
stalled flag and its retire logic and discards one cycle later, with the
head's size held at zero while the flag is set (``doc/specification.rst``,
Discard in the commit loop). The cases below were worked through its RTL
patch cycle by cycle, and through the text as it stood for the first shape.
Rows E9 to E14 are what they found, the last from the mutant check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - Stream 1 has committed offset 0x800 and ``SIZE`` 0x800, and write
       70 (32 bytes) reaches the head in cycle c. The loop finds that it does
       not fit in c, sets the stalled flag, and discards it in c + 1. With the
       commit queue full in c + 1 the zero-size head passes the check but
       cannot retire, the flag clears, and the head is judged again in c + 2,
       so the flag alternates until the queue has room. The text said that
       ``STATUS.STALLED`` always reads 0 and that a head is discarded in the
       cycle in which it is judged.
     - minor
     - The interface (Discarded writes) says when ``STATUS.STALLED`` can read
       1 and that a stream discards at most one write every two core cycles.
       The specification gives the cycles, the full queue and the held loop.
       An assertion in ``sou_commit_loop`` checks that a stalled head is
       discarded in every active cycle with room in the queue.
     - The assertion in every run. ``overflow`` holds each stream's head in
       front of a full queue while ``SIZE`` is lowered below it and raised
       again, so that its stalled flag alternates, and the write is written
       after the release with no flag set. ``STATUS`` is read there until
       ``STALLED`` has shown both 1 and 0, with ``OVERFLOW`` clear, and once
       more on stream 2 before the queue drains and the head is discarded
       (commit fbc9f6e). The run fails with ``STALLED`` held at 0
       (``tests/cases/eco/status_hides_stall.patch``).
   * - E10
     - The case of row E5 with the second shape. Entry 12 bytes (context 8,
       the first after the swap) and entry 8 bytes (context 8) are both in
       the window. In c + 1 the zero-size head passes the pair check with the
       8-byte entry, and both retire together. The flush mark goes with the
       zero-byte record, which never enters R1, and the 8-byte record has no
       mark, so it joins context 9's open line.
     - minor
     - A discard beside the next entry gives the mark to that entry's record
       (``new_record1.flush``), and a discard that retires alone keeps it, as
       in row E5.
     - ``overflow``, the phase of row E5 (discard beside the written record)
       and six trials with the written record pushed 18 to 28 cycles after
       the head, three of which retire the discard alone. The run fails with
       the mark dropped on the pair
       (``tests/cases/eco/discard_pair_drops_flush_mark.patch``), on the
       lone discard (``discard_alone_drops_flush_mark.patch``) or on both
       (``discard_drops_flush_mark.patch``). A cover point records a discard
       beside the next entry.
   * - E11
     - In the first phase of ``overflow``, every stream gets 300 writes in
       four contexts and reaches its buffer end. The model judges each write
       when it is accepted, and the bench's drain waited for the front ends,
       the model's expected bytes and an idle AXI slave. The loops, at one
       discard every two cycles, were still discarding when the drain
       returned, and the offset word of context 0 of stream 0 read a pending
       offset of 0x23C against 0x248 in the model, because the swap that
       wrote the last discard of that context came after the read.
     - minor
     - Every drain and quiesce of the next stepping's bench also waits until
       the window base of each stream that has discarded reaches the model's
       head. Runs without a discard see no change.
     - ``overflow`` and ``overflow_preempt``, which read table words and save
       images after their drains. ``make eco-trace`` shows the unchanged runs
       keep their stimulus.
   * - E12
     - ``SIZE`` of stream 2 is raised while its head write crosses the old
       buffer end. The register file performs the write in core cycle w.
       The loop still judges against the old value in w + 1, where the
       write fails and sets the stalled flag. The loop is held in w + 2 and
       w + 3 for the recompute, and the flag holds, so in w + 4 the write is
       discarded although the new ``SIZE`` would hold it. The interface
       says that a write taken off the head after the ``SIZE`` write has
       completed is judged against the new value.
     - minor
     - No change to the design. The discard comes 4.4 ns after the end of w,
       and the answer to the write needs two ``hclk`` edges of the
       synchronizer and one more to complete, at least 5 ns, so the discard
       falls between the address phase and the completion, where the
       interface leaves the outcome free. The specification gives the cycles
       and the interface states the bound.
     - ``overflow``: ``SIZE`` trials on stream 2 with the head write offered
       later in each, until it reaches the head after the new value has
       settled. Each trial is classed by its outcome and the cycles until
       the window base passes the write. At commit 8b5e3bc one trial failed
       its check in w + 1 and was discarded in w + 4 (base after 13
       cycles), 7.0 ns before the ``SIZE`` write completed and 11.5 ns after
       the end of w. The trials before it were discarded in the cycle after
       their check, and those after it were written
       (``doc/verification.rst``, Results of the next stepping).
       ``tests/cases/eco/e12_probe.sv`` shows the same cycles inside the
       design, and the run fails with
       ``tests/cases/eco/size_write_clears_stall.patch``. Each trial meets
       one phase between the clocks, so the least margin of 0.6 ns, at the
       least completion time of 5 ns, was not run. It rests on the cycle
       count in the specification and the fixed ``hclk`` of 400 MHz.
   * - E13
     - The base counts a stalled loop as quiet for the drain of a save, and
       the second shape keeps that term. A stalled loop with an empty queue
       in cycle c + 1 is quiet, and its discard adds a record in the same
       cycle. A drain that ended on that cycle would freeze the loop with a
       head about to be discarded and save a stalled bit of 1.
     - none
     - No change. The drain needs seven drained cycles in a row, and the
       loop is quiet for only one, because it is active whenever it is
       quiet and discards in that cycle. A save therefore writes 0 as every
       stalled bit, which the specification states.
     - ``overflow_preempt`` (a save while every stream discards, the stalled
       bits of the image checked against the model's 0).
   * - E14
     - A flag set from the stalled flag alone (``discard`` taken as
       ``stalled_q``, mutant 2 of the first mutant check of these patches)
       differs only when a stalled head does not retire: in front of a full
       commit queue, or while the loop is held. Stream 2's head fails its
       check in front of a full queue, ``SIZE`` is then raised, and the head
       is written, yet ``OVERFLOW`` bit 2 is set. No run of the bench held a
       failing head in front of a full queue, so the mutant survived. A
       first trial on stream 1 alone did not reach it either, because the
       mutant is drawn in loop 2 only.
     - minor
     - ``overflow`` clears each stream's bit, holds its head in front of a
       full queue while ``SIZE`` is lowered below it and raised again, and
       reads ``OVERFLOW`` after the release, on all four streams.
     - ``overflow``: with the mutant applied by hand to loop 2, the read
       returns bit 2 set and the run fails. The mutant check of the final
       patches (``doc/verification.rst``).

Block ID in the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` should read 0x50550002 in the next stepping (row E2). The text
describes the register as the block ID and revision. The next stepping
changes what software must do at a buffer end and which images a resume
accepts, so a driver or command processor must be able to tell the two
steppings apart from the block itself. No other register does so before a
write is lost or a stream stalls. The cost in the design is small. Two
constant bits change in the read multiplexer of ``sou_regs``, which takes a
few cells beside it, with no new flop and no wire across the block. This is
within the 300-instance limit of the ECO and is proved by the same
equivalence run. The cost in verification is larger. Every run reads ``ID``
while it waits for the clear, so the expected value must come from the
stepping, and the trace comparison of the ten unchanged runs against the base
must mask ``ahb_hrdata`` on those reads. Keeping 0x50550001 would save only
that mask. The stepping would then have to come from a register outside the
unit, which the integration notes would have to name.
