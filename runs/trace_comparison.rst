Restructuring trace comparison
==============================

``scripts/trace_compare.sh`` compares every output port in every core cycle
of every testbench run between the current RTL and the trace reference named
in ``tests/trace_reference`` (commit 2522db1), with the current testbench
driving both designs. Since commit d0f3980 the script also applies the
patches that ``tests/trace_reference`` lists to the reference RTL, and
compares the standalone ``stall_flush`` run besides the twelve bench runs;
since commit 42cef99 also ``stall_idle_flush``.

Stall flush fix (review row L8)
-------------------------------

Commit 2f949e8 holds a stall's flush request in the read path until the line
packer has taken every record of the stream past stage R0. Before it, a
stall that began while the last record committed before it was still being
read sent that record as a second partial line of the same address. The fix
changes the port cycles on purpose, so the reference RTL takes the same
logic as ``tests/cases/trace/stall_flush_hold.patch``. Its text is written
for the reference's read path, whose data path differs from today's, and the
patch of commit 2f949e8 itself does not apply there (both hunks fail without
fuzz). Since the last record (commit ef31ba8) the current RTL has also taken
the test-mode reset cell of review row L7 (482d58d), the address arrays
numbered from 0 (d5116fd) and the arbiter's head bank register (70b5a62),
each meant to leave the port cycles as they were.

The testbench of commit 8fe77b5 has twelve stall-flush trials, run by
``stall`` after its own traffic and by ``stall_flush`` alone
(``doc/verification.rst``, Stall flush trials).

With the patch
--------------

``scripts/trace_compare.sh`` on commit 8fe77b5, with the patch applied:

::

   trace: reference patched with tests/cases/trace/stall_flush_hold.patch
   trace: building ref
   trace: building cur
   trace: match test=smoke (2552 cycles)
   trace: match test=sustained (7673 cycles)
   trace: match test=random (4399 cycles)
   trace: match test=wrap (10875 cycles)
   trace: match test=contexts (10421 cycles)
   trace: match test=stall (4365 cycles)
   trace: match test=preempt (17772 cycles)
   trace: match test=preempt_stall (22601 cycles)
   trace: match test=axi_errors (21282 cycles)
   trace: match test=registers (14435 cycles)
   trace: match test=core_reset (10218 cycles)
   trace: match test=fabric_reset (2916 cycles)
   trace: match test=stall_flush (3242 cycles)
   trace: reference 2522db168e9a577da49512c34f682e7da5fb50a4, patches applied: 1, 13 of 13 workloads compared
   trace: 13 passed, 0 failed

Without the patch
-----------------

The same script on commit 8fe77b5 in a second work tree whose
``tests/trace_reference`` had the patch line removed, so that the reference
was built as committed:

::

   trace: building ref
   trace: building cur
   trace: match test=smoke (2552 cycles)
   trace: match test=sustained (7673 cycles)
   trace: match test=random (4399 cycles)
   trace: match test=wrap (10875 cycles)
   trace: match test=contexts (10421 cycles)
   trace: MISMATCH test=stall: 2019,2084c2019,2084 < TRACE 2019 ff 003101a4015901a9 003101a4015901a9 0 0 1 0 0100420480 00 6 1 3 0 1 00000000000000000000000000000000000000
   trace: match test=preempt (17772 cycles)
   trace: match test=preempt_stall (22601 cycles)
   trace: match test=axi_errors (21282 cycles)
   trace: match test=registers (14435 cycles)
   trace: match test=core_reset (10218 cycles)
   trace: match test=fabric_reset (2916 cycles)
   trace: MISMATCH test=stall_flush: 869,935c869,935 < TRACE 869 ff 0000000000000005 0000000000000005 0 0 1 0 0100400000 00 6 1 3 0 1 0000000000000000000000000000000071cda07
   trace: reference 2522db168e9a577da49512c34f682e7da5fb50a4, patches applied: 0, 13 of 13 workloads compared
   trace: 11 passed, 2 failed

Result
------

The restructured RTL of commit 8fe77b5 and the patched reference agree on
every output port in every core cycle of all thirteen runs. Without the
patch, ``stall`` and ``stall_flush`` differ and the other eleven runs match,
so the fix changed the port cycles only across the stall-flush trials. The
first difference in ``stall`` is at cycle 2019, in the first trial (which
starts at cycle 1936 by the testbench's count), and none comes from the run's own stalls before
it. The first difference in ``stall_flush`` is at cycle 869, in the first
trial as well. The fix holds a flush only while a record of the stream is
past R0 and not yet packed, which the trials bring about on purpose. The
other stalls of ``stall`` and the stall that ``preempt_stall`` saves give
the same port cycles with and without the fix, so it did not move their
flushes. The table gives each run's length in trace lines against the
last record, which had the testbench of commit ef31ba8. Runs whose phases
were added since (``smoke``, ``random``, ``preempt_stall``, ``stall``) are
longer.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Cycles at ef31ba8
     - Cycles at 8fe77b5
     - Reference without the patch
   * - ``smoke``
     - 1,462
     - 2,552
     - match
   * - ``sustained``
     - 7,673
     - 7,673
     - match
   * - ``random``
     - 3,065
     - 4,399
     - match
   * - ``wrap``
     - 10,875
     - 10,875
     - match
   * - ``contexts``
     - 10,421
     - 10,421
     - match
   * - ``stall``
     - 2,207
     - 4,365
     - differs
   * - ``preempt``
     - 17,772
     - 17,772
     - match
   * - ``preempt_stall``
     - 9,489
     - 22,601
     - match
   * - ``axi_errors``
     - 21,282
     - 21,282
     - match
   * - ``registers``
     - 14,435
     - 14,435
     - match
   * - ``core_reset``
     - 10,218
     - 10,218
     - match
   * - ``fabric_reset``
     - 2,916
     - 2,916
     - match
   * - ``stall_flush``
     - not compared
     - 3,242
     - differs

Idle flush fix (review row L9)
------------------------------

The merge commit 42cef99 holds the packer's idle flush of a stream while a
record of that stream is in its commit queue, in the read stages or not yet
packed. It changes the port cycles on purpose, so
``tests/cases/trace/stall_idle_hold.patch`` ports the same logic to the
reference, after ``stall_flush_hold.patch``, and ``stall_idle_flush`` joins
the compared runs. The testbench of 42cef99 runs the L9 case as a thirteenth
stall-flush trial.

``scripts/trace_compare.sh`` on the work tree of 42cef99, with both patches:

::

   trace: reference patched with tests/cases/trace/stall_flush_hold.patch
   trace: reference patched with tests/cases/trace/stall_idle_hold.patch
   trace: match test=smoke (2552 cycles)
   trace: match test=sustained (7673 cycles)
   trace: match test=random (4773 cycles)
   trace: match test=wrap (10884 cycles)
   trace: match test=contexts (10421 cycles)
   trace: match test=stall (4572 cycles)
   trace: match test=preempt (17781 cycles)
   trace: match test=preempt_stall (22592 cycles)
   trace: match test=axi_errors (21271 cycles)
   trace: match test=registers (14435 cycles)
   trace: match test=core_reset (10241 cycles)
   trace: match test=fabric_reset (2918 cycles)
   trace: match test=stall_flush (3440 cycles)
   trace: match test=stall_idle_flush (1253 cycles)
   trace: reference 2522db168e9a577da49512c34f682e7da5fb50a4, patches applied: 2, 14 of 14 workloads compared
   trace: 14 passed, 0 failed

With only the L8 patch on the reference (the same RTL, the testbench before
the thirteenth trial), ten runs differ: ``random``, ``wrap``, ``contexts``,
``stall``, ``preempt``, ``preempt_stall``, ``axi_errors``, ``registers``,
``core_reset`` and ``fabric_reset``; ``smoke``, ``sustained`` and
``stall_flush`` match. So the fix moves idle flushes in most runs, wherever a
record of the stream waited behind other streams' reads when its 16 idle
cycles ran out. ``sustained``, the throughput run, keeps its 7,673 cycles.

``random`` grew from 4,399 cycles (RTL of e194f41, same testbench, run from
a second work tree) to 4,773. Both runs were read with ``+debug``. It sends
755 write addresses against 758, so the fix sends fewer partial lines. The
extra cycles come from the testbench: 40 cycles after the head writes of its
two head-burst phases, it waits 200 cycles more if any committed byte is
still unwritten. With the fix, the last partial line of such a phase leaves
16 cycles after the stream's last queued record has been packed, and in
both phases that was a few cycles after the check (stream 1's line at cycle
1,437, the check at about cycle 1,436; two lines at 2,341 and 2,345 in the
second), so both waits ran. The writes between them keep their pace.

The check was also seen failing on patches that do not apply, with the
script of commit d0f3980 in the second work tree. With the patch listed
twice, the second copy was refused as already applied, and with the patch of
commit 2f949e8 itself both hunks failed. The script stopped before building
in each case:

::

   trace: FAIL patch tests/cases/trace/stall_flush_hold.patch does not apply to the reference RTL
   trace: FAIL patch tests/cases/trace/upstream_text.patch does not apply to the reference RTL

The second work tree, its edited reference file and the temporary patch were
not committed. The comparison runs the simulator without delays, so it says
nothing about the netlists, which the sign-off equivalence checks cover.


Register handshake mend (review rows L3 and L10)
------------------------------------------------

Commit 326eebe mends the register handshake: no request leaves the fabric
side at an ``hclk`` edge where ``hresetn`` is low, and the fabric end alone
decides that both domains are in reset, with both ends acting on that one
decision. The reference takes the mend as
``tests/cases/trace/register_handshake_reset.patch``, the mend's own diff
(the reference's ``sou_cdc_handshake.sv`` and ``sou_ahb_slave.sv`` equal the
RTL's before it), applied after the two earlier patches. The testbench is
that of commit 167cf91, with the 42 short-overlap trials in ``core_reset``
and the three cut writes in ``fabric_reset``.

With the patch, ``scripts/trace_compare.sh`` on the work tree of 167cf91:

::

   trace: match test=smoke (2552 cycles)
   trace: match test=sustained (7673 cycles)
   trace: match test=random (4773 cycles)
   trace: match test=wrap (10884 cycles)
   trace: match test=contexts (10421 cycles)
   trace: match test=stall (4572 cycles)
   trace: match test=preempt (17781 cycles)
   trace: match test=preempt_stall (22592 cycles)
   trace: match test=axi_errors (21271 cycles)
   trace: match test=registers (14435 cycles)
   trace: match test=core_reset (33418 cycles)
   trace: match test=fabric_reset (3535 cycles)
   trace: match test=stall_flush (3440 cycles)
   trace: match test=stall_idle_flush (1253 cycles)
   trace: reference 2522db168e9a577da49512c34f682e7da5fb50a4, patches applied: 3, 14 of 14 workloads compared
   trace: 14 passed, 0 failed

Without it (a clean clone of 167cf91 whose ``tests/trace_reference`` lists
the two earlier patches only), all 14 runs differ, each first at lines 42
to 48 of its trace, in the start-up: after both resets together the fabric
end now holds its first request until the core end has taken the clear and
left it again, so the first register access of every run has more wait
states. The run printed ``trace: 0 passed, 14 failed``. The clone and its
edited reference file were not committed.

