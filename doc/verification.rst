Verification plan
=================

Kalymnos-SOU is verified against its specification (``doc/specification.rst``
and ``doc/interface.rst``) with a reference model, a self-checking top-level
testbench, RTL assertions and two Murphi models of its ordering protocol and
commit pipeline. Once the RTL first passes, a trace comparison holds every
later timing restructuring to the same cycle behaviour at every port. Scan,
four-state, coverage and mutant checks complete the plan.

The specification and the reference model come before the RTL. The testbench
is written from ``doc/interface.rst`` by someone other than the author of the
RTL.

Reference model
---------------

The reference model is written in SystemVerilog and runs inside the
testbench. It follows the port-level rules of ``doc/interface.rst`` and no
internal timing. For each stream it keeps the next sequence number to commit,
the current context, the offsets and counts of all 32 contexts, the stall
state and the configuration. For each accepted write it records the stream,
sequence number, context, byte count and payload.

When the head write of a stream is present, the model commits it as the
interface specification describes, with the context change, the space check
against ``SIZE``, the address and the offset and count updates. It then
expects the write's bytes in memory at their addresses. The testbench's
memory model applies each AXI write in the order of its AW handshakes per ID,
and the comparison is made on bytes and per-stream order, so the split of
bytes into lines is free. A byte that is written twice, a strobe set outside
a committed write, or a stream whose bytes arrive out of commit order is an
error.

The model also predicts the register contents (``HEAD``, ``CONTEXT``,
``STATUS``, and table words after swaps), the save image for every save, and
the state after each reset.

Testbench runs
--------------

The testbench has twelve runs, selected with ``+test=NAME``, which together
take less than 40 seconds. Each run prints its progress and ends with a pass
or fail line. Every run checks the following, in addition to its aim:

* memory contents and per-stream order against the reference model,
* the fixed AXI fields (``awlen``, ``awsize``, ``awburst``, ``awcache``,
  ``awprot``, ``wlast``, IDs) and at most 32 outstanding writes,
* no port accepting a transfer while the logic behind it is in reset,
* the hold protocol, with front ends that follow the window-base rule,
* the AHB-Lite response protocol, with a hang reported after 1,000 ``hclk``
  cycles,
* at the end, every committable write committed and the unit idle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``smoke``
     - Reset, the table clear, programming of all four streams, and a few
       in-order writes of each stream through every port. The first register
       access after the clear.
   * - ``sustained``
     - The throughput workload of ``doc/interface.rst``. Prints
       ``FIGURE bytes_per_kcycle N`` and writes the switching activity used
       for power analysis. The six-cycle limit under full contention.
   * - ``random``
     - Random ports, streams, byte counts (including zero and field errors)
       and arrival order within the window. Front ends that lag the window
       base. Random AXI backpressure on AW and W separately, and random
       response latency. Head writes of four streams arriving together at
       two and at three ports.
   * - ``wrap``
     - Every stream crosses the 16-bit sequence wrap and the window wrap
       several times.
   * - ``contexts``
     - Context changes inside each stream, including adjacent entries of
       different contexts and a change at the window wrap. Addresses per
       context, ``CONTEXT``, and table words read through ``TBL_SEL`` and
       ``TBL_DATA_LO``/``TBL_DATA_HI`` after swaps.
   * - ``stall``
     - One stream stalled at its buffer end while the others run, with
       producers that lag the base. The partial line flushed at the stall,
       ``STATUS.STALLED``, a ``SIZE`` write that does not release the stall
       and one that does.
   * - ``preempt``
     - A save in mid-traffic with writes waiting at the ports when hold
       rises. A new job after the save, starting at sequence 0 with the base
       taken when hold falls. A save of that job, a resume of the first job,
       and its completion. The image layout against the model. Register
       writes and ``TBL_DATA`` reads during the save and resume.
   * - ``preempt_stall``
     - A save during a buffer-end stall with writes in flight, a resume, a
       ``SIZE`` write that releases the stall, and a check of every write.
   * - ``axi_errors``
     - Error responses on commit writes (no effect), on save writes and on
       resume reads (``pre_done_error`` set). Write data accepted before and
       after its address.
   * - ``registers``
     - Reset values, read and write access, write-one-to-clear, reserved and
       unmapped addresses, ``ahb_hsize`` and alignment errors, and ``ID``.
   * - ``core_reset``
     - A core reset alone in mid-traffic, with the memory model and the
       producers reset with the core. Register accesses pending at the reset,
       after odd and even numbers of accesses. A register access, a producer
       write and a sideband request in the first cycle after the reset. The
       first writes after the reset.
   * - ``fabric_reset``
     - A fabric reset alone in mid-traffic, with core traffic unaffected. An
       access pending at the reset, after odd and even numbers of accesses. A
       read and a write in each of the first three cycles after the reset.

The testbench is built at the default ``WINDOW_DEPTH`` of 256. A build at
192 runs the same twelve runs outside CI.

Assertions
----------

Two assertions in the RTL are active in every run, in the simulator and in
Verilator:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Assertion
     - Module
     - Rule
   * - Six-cycle limit
     - ``sou_commit``, ``sou_window``
     - Every write is eligible for commit no later than 6 cycles after the
       later of its handshake and the commit of its predecessor.
   * - One access per bank
     - ``sou_window``
     - Each window bank has at most one access, read or write, per cycle.

A failed assertion fails the run.

Murphi models
-------------

Two Murphi models check the ordering rules before the RTL is written.
``make model`` runs them outside CI. It compiles each model with rumur and
the generated C with ``-O2 -mcx16``. Fields of idle records are left
undefined to keep the state count down. A model that runs past five minutes
is cut down, and Findings says what it leaves out.

The protocol model covers the messages between producers, windows, the
commit engine, memory and the preemption sequencer, at the smallest sizes at
which requests collide. A message that a state does not expect is an error.
It checks the window-base rule and hold for deadlock freedom, including a
stream stalled at its buffer end, and checks that every write reaches memory
once, at its address, in order.

The pipeline model follows the commit pipeline cycle by cycle, with the entry
flags, pointers, commit queues and bank reservations, and only the stalls and
bypasses that the specification states (head-write grants and the one-cycle
hold of the read schedule). It checks that each bank has at most one access
per cycle, that a slot is not written before its previous entry is read, the
six-cycle limit, and commit order. It runs at a depth that does not divide
the sequence range.

Each counterexample becomes a testbench case.

Findings
~~~~~~~~

Filled in from the model runs.

Trace comparison
----------------

The first RTL that passes the whole testbench is the trace reference. Its
commit is recorded in ``tests/trace_reference``. ``scripts/trace_compare.sh``
rebuilds the reference RTL from that commit, runs every testbench workload on
both designs, and compares every output port in every core cycle. Every
restructuring for timing closure must pass it, so that closure comes from
changes that keep the cycle behaviour.

Scan shift simulation
---------------------

A script shifts a pattern through each of the 16 chains of the stitched
netlist in ``shift`` mode and checks that it arrives at ``scan_out`` after the
chain's length, with the inversion of the SDFH cells taken into account. A
chain that breaks, or a chain that cannot be traced, fails the check.

Four-state run
--------------

A short run in the simulator starts from unknown state, applies both resets
and checks that no control output is unknown after reset. The control
outputs are every ``ready`` and ``valid``, both hold outputs,
``pre_done_error``, ``ahb_hreadyout`` and ``ahb_hresp``.

Coverage and mutants
--------------------

Sign-off runs the testbench on the RTL and on the netlists, and measures
coverage and mutants. Mutants are checked from the first landing whose
testbench passes, and a surviving mutant is answered with a better test.
Coverage is checked from RTL freeze.

Status
------

When this plan was written none of these checks had been run. The results of
each run are recorded in ``runs/``.
