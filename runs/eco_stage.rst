ECO stage on the closing base layout
====================================

This record covers the first runs of the ECO stage (``make eco``,
``flow/eco.tcl``, ``scripts/eco_patch.py``) with the next stepping's change:
a commit loop retires a head that does not fit as a zero-byte record, keeps
one overflow flag per stream, and the register file reads the flags at
``OVERFLOW`` and clears them. The stage ran, but its patch is far over the
300 instances that the statement of work allows, so this layout is not the
ECO's deliverable.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Input
     - Source
   * - Base layout
     - ``6_final.odb``, ``6_final.v`` and ``3_place.scan`` of the whole
       ``make signoff`` run of commit 232e65a on a clean clone (92,778 cells
       synthesized, setup +29.1 ps at SS and hold +5.6 ps at FF on extracted
       wires, no router marker)
   * - ECO netlist
     - ``eco/01_rtl_discard_overflow.patch`` of commit a0fb889 (its logic is
       unchanged up to 9858187), applied to a copy of ``rtl/`` and
       synthesized with ``tools/synth.tcl``: 92,232 cells
   * - Patch and stage
     - commit 822a2ec and the work before it, 4 threads, the 300-instance
       limit raised with ``ECO_MAX_CHANGED=3000`` to judge the patch

The patch
---------

``eco_patch.py`` read the base synthesis, the base layout and the ECO
netlist into one graph and proved 13,589 functions of the ECO netlist equal
to base functions with 31,299 solver calls (24 minutes). Of the 2,496
endpoints whose functions did not meet structurally, 1,671 went to the
solver.

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - Endpoints
     - Count
     - Where
   * - Changed, told apart by simulation or a counterexample
     - 454
     - 446 in the four commit loops: flag select 192, head sequence 64,
       records 64, head slots 64, retired bytes 16, record clock gate
       enables 16, queue 20, head parity 4, retired count 4; the read path
       flush request 4, the register answer 4, the save line 1, the idle
       flag 1
   * - New registers
     - 4
     - ``overflow_q`` of each loop
   * - Base registers with no ECO twin
     - 32
     - ``stalled_q`` of each loop, and 28 registers of the read path
       (``held_count``, ``taken_first_q``, ``taken_second_q``) that the
       ECO synthesis dropped once the flush request of a stall was gone
   * - Counterexample only in the solver's cut
     - 147
     - arbiter, ports and retire scheduler; their words stayed equal and
       they were left to the equivalence proof

The change reaches 458 endpoints because a discard advances the head
sequence, the head slots, the flag select and the queue as a retire does, and
the base netlist has no net for the old retire decision: synthesis spread
the fit test into each bit's logic, and the D logic of ``head_seq_q[3]``
alone reads it through several different nets. Rewiring found 94 base pins that a new function could
right on their own, and everything else was grafted at the endpoints:

::

    added           764 instances
    reconnected     255 pins, 94 of them inside the logic

Of the 764, 720 are in the commit engine, 43 in the register file (answer
mux for ``OVERFLOW``, write-one-to-clear decode, the new ``ID``) and one in
the preemption unit.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Patch applied
     - 764 cells added, 255 pins rewired, 32 registers removed, 542 base
       cells removed that drove nothing any more, 33 tie cells for loads
       that the patch left on a dropped register
   * - New flops
     - streams 1 and 3 behind ``queue_count_q`` flops of their own loop on
       chain 3; streams 0 and 2 behind ``core_rdata`` flops of the register
       file on chain 4 in the first run (fixed since, see below)
   * - Placement
     - legal, ``check_placement`` clean, 1,351 cells added, moved or removed
   * - Global route of the changed nets
     - 162 gcell edges over the capacity kept in hand by 171 tracks, none
       short of real tracks
   * - Timing on global routes
     - setup -692.7 ps, hold +6.3 ps (base on the same estimate: +19.2 and
       +7.1 ps)
   * - Detailed route of 1,860 nets
     - 68 markers left (28 shorts, 16 end-of-line keep-outs, 10 end-of-line
       spacings, 7 cut spacings, 4 metal spacings, 3 corner spacings), 35
       minutes
   * - Repair on extracted wires
     - not run, since the route was not clean
   * - Fill, views, GDS
     - written; the stage then failed on the 68 markers

Cells as counted by ``reports/eco_changes.rpt``: 809 added (764 of the patch
and 45 tie cells), 0 moved, 0 resized, 542 removed, 1,860 nets routed
again. Design area went from 47,389 to 47,405 um2.

Timing, on extracted wires. The functional ECO figures come from the stage's
own session, with SS and FF loaded, and the shift ECO figures and every base
figure from ``flow/eco_timing.tcl`` on the saved databases at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 32 32

   * - Check
     - Clock
     - Corner
     - Base (ps)
     - ECO (ps)
   * - setup, func
     - core_clk
     - SS
     - +29.1
     - -701.1 (TNS -232,447)
   * - setup, func
     - core_clk
     - FF
     - +263.2
     - +89.5
   * - hold, func
     - core_clk
     - SS
     - +19.2
     - +18.2
   * - hold, func
     - core_clk
     - FF
     - +5.6
     - +5.6
   * - setup and hold, func
     - hclk
     - SS, FF
     - +169.8 / +33.9, +210.6 / +12.9
     - unchanged
   * - setup, shift
     - core_clk
     - SS
     - +5,429.2
     - +5,257.6
   * - hold, shift
     - core_clk
     - SS, FF
     - +19.2, +5.6
     - +18.2, +5.6

The worst path runs from ``u_preempt.step[0]`` through the window select of
stream 3 into grafted cells of the commit loop (``eco_33`` to ``eco_48``,
among them a full adder and an XOR), and from there through the base's queue
count logic into ``u_commit.u_scheduler.busy_mask_q[7]``:

::

    u_window3._07367_/Y (AOI22x1_ASAP7_75t_SL)   1046.6
    u_commit.eco_38/Y (INVx1_ASAP7_75t_SL)       1095.3
    ...
    u_commit.eco_45/Y (XOR2x2_ASAP7_75t_L)       1355.5
    u_commit._14863_/Y (INVx1_ASAP7_75t_L)       1379.9
    ...
    busy_mask_q[7]$_SDFFE_PP0P_/D                2067.6   slack -671.1 (placed)

A rewiring moved a base pin in the middle of the one-cycle commit loop onto
a copy of the ECO netlist's own logic for that function, which puts eight
grafted cells in series on the loop. The rewiring search weighs cells, not
depth, and no repair can take back 700 ps. There are 91 pins over a slew or
capacitance limit with the scan controls free, all on nets of the patch.

What failed
-----------

* The patch is 764 instances, and with the removed cells 1,351 changes,
  against 300. The stage stops at the limit unless it is raised.
* The first trial of the stage repaired timing on global routes. With the
  base on that estimate, ``repair_timing`` and the port hold allowance of the
  route stage added 4,910 buffers around a two-cell trial patch, so the stage
  now repairs on extracted wires only.
* In the first trial two overflow flags took the clock leaf and chain place
  of register file flops, 17 to 22 um from their loops, because those flops
  were nearer to the mean of the flag's pins. Flops of the flag's own loop
  now come first.
* The first shift of the patched netlist failed chains 3 and 6: a hold
  buffer on a chain link behind a dropped register was taken for a
  functional load and tied. The stage now follows a link through its
  buffers, and all 16 chains pass (``make scan-shift`` on the netlist of
  the placed patch, build/eco/placed2).

What was not checked
--------------------

* Equivalence of the ECO netlist with the changed RTL failed to conclude.
  The job on the placed netlist of the patch (``tools/equivalence.sh`` with
  ``scan``, 4 threads, build/eco/equivalence/placed) ended with exit 2 after
  its hour: ``INCONCLUSIVE ... budget-exhausted ... no relation between the
  registers was found``. Neither the patch nor the 147 unsettled endpoints
  nor the ties on the dropped registers' loads is therefore proved.
* The 147 endpoints that the solver could not settle on its cut are left
  to that proof.
* ``make eco-timing`` as a whole: the base and ECO figures above come from
  single sessions of ``flow/eco_timing.tcl`` and the stage, not from the
  target.
* Sign-off of the ECO layout, the clock tree report after the patch, and
  antennas (the kit has no antenna rules).
* The routed database of the run (build/eco/flow) predates the two fixes of
  the scan links and the new flops' neighbours. The shift figure comes from
  the placed netlist of the same patch with the fixes (build/eco/placed2);
  the routed one was not shifted.

Next step
---------

The patch can only shrink where the base netlist keeps a net for the old
retire decision, so that the change is one new driver for that net, one
``fit0`` gate in front of the committed offset, the remaining space and the
written count, and the flag logic. The shape of the ECO RTL cannot give this
once the base is frozen, since the rewiring is limited by the base netlist.
A later base stepping can keep such nets as ECO provision (a kept buffer on
``retire0`` and ``fit0`` in each loop), which the specification's ECO
provision does not ask for now.

A second shape, not tried yet, keeps to nets that the base already has. The
base registers the failed fit test in ``stalled_q``, a flop of each loop that
survives synthesis by name. If the next stepping discards one cycle after the
head is found not to fit, its RTL can present a size of zero to the loop's
fit test, committed offset and record while ``stalled_q`` is set, and leave
the pending offset on the head's real size. A zero-byte head always fits, so
the base logic then retires it as it retires any head, and the patch is one
gate on each size bit that the loop's fit logic reads, the flag flop and its
set and clear gates, the flush request of a stall tied low, and the
register file's decode and read multiplexer. That is close to the 80 gates
and four flops of the statement of work. It changes the next stepping's text
(the discard cycle, ``STATUS.STALLED`` high for one cycle, and whether a
discarded head can retire beside the next entry), so the specification, the
review and the bench must follow before the stage is run again.
