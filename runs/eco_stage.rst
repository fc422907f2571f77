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

A second shape keeps to nets that the base already has. The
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
It was tried next, and the section below records it.

Second shape: discard one cycle after the failed check
------------------------------------------------------

The RTL patch of commit 3b94df0 (bench patch of c94b239) keeps the base's
stalled flag with its own set and clear terms. While the flag is set, the
loop's space checks, offset and space candidates, first record and written
count read a head size of zero (``size0``), so the base retire terms take the
head off as a zero-byte record in the next active cycle, and that retire sets
the overflow flag. The pending offset reads the entries' real sizes. A
discard beside the next entry hands the flush mark to that entry's record,
and the flush request of a stall is held at 0. ``doc/specification.rst``,
Discard in the commit loop, gives the cycles.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Run
     - Result
   * - ``signoff run signoff/kalymnos_sou_eco.toml -j 3 --only
       lock,design,bench,coverage,mutants`` (build/signoff_eco_bench)
     - See ``doc/verification.rst``, Results of the next stepping
   * - ``make eco-faults`` (four-state simulator, ``overflow``, seed 1)
     - all four fault cases fail the run, and all six at commit 8b5e3bc
   * - ``make eco-synth`` (8 threads, as the base)
     - 92,550 cells, 4 registers added, 28 removed, the stalled flags kept;
       estimate meets the clock with 4 ps to spare
   * - ``tools/equivalence.sh`` on that netlist (4 threads)
     - ``EQUIVALENT (exit 0)``, 174 s
   * - ``make eco-patch`` (one thread, base layout and synthesis of the
       closing base run, commit c07e332 with the RTL of 232e65a)
     - 1,739 cells added, see below, 53 minutes

The patch
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First shape
     - Second shape
     - Second, loose rewiring
   * - Endpoints changed (simulation or counterexample)
     - 454
     - 1,344
     - 1,343
   * - New registers
     - 4
     - 4
     - 4
   * - Endpoints left undecided to the equivalence proof
     - 147
     - 195
     - 196
   * - Base registers with no ECO twin
     - 32
     - 28
     - 28
   * - Cells added
     - 764
     - 1,739
     - 1,903
   * - Pins reconnected (inside the logic)
     - 255 (94)
     - 688 (193)
     - 807 (261)

The third column is the same script with ``--loose-rewiring`` on the same
inputs and the saved merges (build/eco/patch_loose), run by hand to see
whether a rewiring that fixes no endpoint alone would find the small patch.
It did not. Of the 1,739 cells of the make target, 1,683 are in the commit
engine, 55 in the register file and one in the preemption unit. The report
lists 1,376 endpoints besides the undecided ones (1,344 changed, the 4 new
flags and 28 removed read path registers), by register over the four loops:

::

    record_q                688    committed_q              120
    remaining_q             120    even_q, odd_q            192
    head_seq_q               64    head_slot_q, next slot    64
    retired_*_q              36    queue_count_q, write      20
    record clock gates       16    read path                 32
    remaining_large_q, stalled_q,
    flush_next_q, head_odd_q 16    core_rdata                 4
    overflow_q (new)          4

The second shape more than doubles the patch instead of shrinking it. The
patch script compares the next-state function of every register over all
register values, not over the states that the design reaches. In the first
shape the committed offset, the remaining space and the commit queue's
records loaded on a kept retire, which was the base's own retire term, so
their functions stayed. In the second shape they load on a retire whose
space check reads ``size0``, so with the stalled flag set every one of them
changes, and with them the 688 record bits whose load enable is that retire.
In the RTL the change is one gate on each of the four size bits of the head,
in front of every load but those of the pending offset. The rewiring search
of ``scripts/eco_patch.py`` cannot reach that. It moves one base pin, or all
loads of one net, at a time, and keeps a move only when some endpoint is then
right. A gate on one size bit makes no endpoint right alone, because each
changed endpoint reads all four bits through the space check. The whole
size net cannot move either, because the pending offset must keep the real
size. The search therefore rewired base pins to copies of the ECO netlist's
own logic higher up the cones, and grafted those cones.

The layout stage (``make eco``) was not run, since the patch is more than
five times the 300 instances.

What failed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Neither shape gives a patch within 300 instances with the present patch
  script. A patch in this shape needs a search that moves a named set of a
  net's loads together (every load of a size bit but the pending offset's),
  or a patch written from a query of those loads in the base netlist. The
  size of that patch was not measured. A later base stepping can also keep
  nets for the change as ECO provision, as the section above says.
* The bench found that its drains returned while the loops were still
  discarding (``doc/design_review.rst``, row E11), and the mutant check
  found that no run held a failing head in front of a full queue (row E14).
  Both are fixed in the bench patch. Row E6's first trial never brought the
  crossing write to the head, which a second trial now does.
* Not run on this shape: the layout stage, equivalence and shift of a
  patched layout, and timing. The gates on the size bits add one logic level
  between the window select and the space check of the one-cycle commit
  loop, which only the layout's timing can judge.
* ``make eco-trace`` (ten runs match in every port and cycle) and the bench
  figures are in ``doc/verification.rst``, Results of the next stepping. At
  commit 8b5e3bc (bench patch of fbc9f6e) all five checks pass, with 28 of
  30 and 17 of 20 mutants caught, 99.8% of lines and 98.2% of branches.
* Now run, with the bench patch of fbc9f6e: a failed check in the cycle
  after a ``SIZE`` write, discarded in w + 4 before the write completes
  (review row E12), ``STATUS`` and ``OVERFLOW`` read between failed checks
  and their discard, and head writes taken just before a save request.
  Mutant 109 (``walk_enable`` also high while hold waits for the ports) was
  a test gap, not an equivalent, and ``overflow_preempt`` now catches it.
  The testbench guide of the patched copy has its table of runs again.
* Still open: the E12 trials meet one phase between the clocks each, so the
  least margin of 0.6 ns between the discard and the ``SIZE`` write's
  completion was not run. Mutants 4, 29, 98, 103 and 108 survive, for the
  reasons given for their base twins. The base bench has neither the trial
  that catches mutant 109 nor the fix that keeps a drawn core reset edge off
  a rising core clock edge (``doc/verification.rst``, Next stepping runs).


Rectification at the kept head-size bits (runs eco-2 to eco-6)
---------------------------------------------------------------

The next stepping's RTL now declares its head-size bits with
``(* keep *) logic [3:0] size0`` (``eco/01_rtl_discard_overflow.patch``), so
its netlist has the sixteen nets ``u_commit.g_stream[s].u_loop.size0[b]`` by
name, and the base synthesis has none of that name. ``scripts/eco_points.py``
(called by ``scripts/eco_patch.py --points``) takes every such net as a
point of the change and finds, by cofactors over the registers in its cone,
that each is ``stalled_q ? 0 : x``, with x a function that the base already
has (the window's selected size bit, on two to four base nets each: the
selected bit and its buffered and inverted copies). No cell or net name is
typed in. The inputs are those of the second shape: the flow-13 layout of
c07e332 (whose ``6_final.v`` and ``6_final.def`` are byte for byte those of
the whole run of 1ca6f60 in ``signoff_flow13.rst``) and the ECO netlist
synthesized from the patched RTL (92,027 cells).

The patch
~~~~~~~~~

From ``build/eco/patch/eco_patch.rpt`` of the make target's command at
commit 624b9fc (4 threads for the stage, one for the script):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - Points found
     - 16 of 16 named nets, each ``stalled_q == 1 ? 0 : size bit``
   * - Endpoints that differ, before the points
     - 1,343 (97,520 mismatching simulation words)
   * - Loads of the size bits and their complements
     - 210, buffers and inverters between the copies left out
   * - All moved, then each moved back where that alone lowers the mismatch
     - 184 moved, 26 back on the base bit (the loads that compute the
       pending offset, which counts a discarded write's bytes); 51
       endpoints left with 7,076 mismatching words
   * - Gates on the copies
     - 59 cells: an AND2 or OR2 of each copy with ``stalled_q`` or its
       complement, and the control inverters
   * - Endpoints that differ on the base with these gates
     - 214 changed, 158 left to the equivalence proof (their words agree
       and the solver's counterexample lay in its cut), 28 base registers
       with no ECO twin
   * - Rewiring and grafts
     - 44 base pins rewired, 129 cells grafted (4 of them the new flags):
       retired bytes 20 bits, record flush marks 16, the register file's
       answer and clear (31 cells), ``flush_next_q`` 4, the walk's flag
       snapshot 4, the read path's flush request 4
   * - Time
     - 14m43s with the merges of earlier runs kept in ``eco_patch.cache``;
       about 50 minutes from an empty cache

The patch is 188 cells (59 at the points, 129 grafted) against the 1,739 of
the second shape's endpoint grafting. The first try put one gate on each
point and an inverter for the complement's loads, and read x from the
earliest copy: 32 cells, but a moved load then saw two gates and the wire to
them (eco-2 below). A gate on each copy keeps the base's buffering.

A cache fault was found and fixed on the way: merges of functions numbered
after the ECO netlist's belong to the base with the points' gates of one run
alone, and a run that read such merges of an earlier run took them for its
own gates' functions (977 endpoints then differed in simulation). Those
merges are no longer kept.

The stage
~~~~~~~~~

Each run applies the patch to ``6_final.odb`` of flow-13 with
``flow/eco.tcl`` at 4 threads, in about 3.5 minutes. Timing is the stage's
own, on extracted wires, SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 30

   * - Run
     - Settings
     - Setup before repair (ps)
     - After (ps)
     - Cells
   * - eco-2
     - one gate per point, repair free to buffer
     - -194.2
     - not reached
     - 197 at placement, then 1,856 added: stopped
   * - eco-3
     - a gate on each copy, setup by sizing alone
     - -128.6
     - +0.2 setup after 49 resizes
     - hold repair padded 1,921 ends that met hold with 1,659 buffers:
       stopped
   * - eco-4
     - hold repair of missed ends alone, setup margin 5, sweep of dead cells
     - -128.6
     - +7.3 / +5.4
     - 193 added, 3 moved, 41 resized, 152 removed
   * - eco-5
     - no sweep
     - -128.6
     - +2.8 / +5.4
     - 195 added, 6 moved, 45 resized, 28 removed
   * - eco-6
     - setup margin 15 (commit c31ced3)
     - -128.6
     - +12.4 / +5.4
     - 195 added, 8 moved, 81 resized, 28 removed, 749 nets routed again

In eco-2 the size bit's AOI22 in the window drove the new gate at 190 ps of
slew, and the gate and its inverter took 170 ps on the worst path, which ran
from ``u_preempt.step[0]`` through the window select and the points to
``retired_bytes_q[2]`` of loop 2. In eco-3 to eco-6 the worst path before
repair is the same path at -128.6 ps; sizing, pin swaps and threshold swaps
alone close it (``repair_timing -sequence size,swap,vt_swap``). The hold
repair of eco-3 padded ends of the base that met hold by a small margin,
which the patch never touched; the stage now repairs only ends that miss,
and none missed. eco-4's sweep of cells that drove nothing removed 124 base
cells besides the 28 registers, which the sign-off's ``[frozen]`` placement
counts (``signoff run ... --only frozen`` on eco-4: 155 placement changes, 32
clock tree changes), so the stage now leaves them in place with open
outputs.

eco-6 is the ECO layout. Its 195 added cells are the patch's 188 and 7 tie
cells shared by the 36 loads of the removed registers (within 20 um, at most
8 loads a tie). The four flags sit beside their own loops, each on
the clock leaf of a ``record_q`` flop of that loop 2.0 to 8.8 um away, and in
that flop's scan chain right behind it (chains 3 and 4). Global routing of
the patch left 5 congestion markers against the capacity kept in hand, and
detailed routing ended with no marker. Design area went from 47,396 to
47,409 um2, and the cell count from 136,462 to 136,629.

Checks of eco-6 run so far
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make eco-scan-shift`` (on eco-4's netlist, whose chains are those of
  eco-6): 16 of 16 chains pass, 28,759 flops (28,783 of the base, less 28,
  and the 4 flags).
* ``signoff run signoff/kalymnos_sou_eco.toml --only frozen,size,lock`` on
  eco-4: lock and size pass, and ``frozen`` failed on the 155 placement and
  32 clock tree changes above, which led to eco-5 and eco-6 and the except
  entries of ``signoff/kalymnos_sou_eco.toml``.

The stage of a clean checkout (run eco-7)
-----------------------------------------

The whole run of commit aee2b8f (``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on a clean clone with an empty ``build/``, run
rel-8 in ``runs/runs.rst``) built the patch from an empty solver cache, and
that patch differs from the one of eco-6, whose run read the merges of
eco-2 to eco-5 from ``eco_patch.cache``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``build/eco/patch/eco_patch.rpt``
     - eco-6 (cache of earlier runs)
     - eco-7 (empty cache)
   * - Endpoints that differ before the points, after them
     - 1,343, 51
     - 1,344, 52
   * - Pins reconnected, cells grafted
     - 44, 129
     - 53, 131
   * - Patch cells
     - 188
     - 190
   * - Time
     - 14m43s
     - 700 s

The merges kept in the cache add counterexamples to the simulation words,
and so change which rewirings are kept. The stage then resized other base
cells, and the legalizer moved nine of them, of which only four
(``u_commit._23208_``, ``u_commit._23843_``, ``rebuffer25424``,
``rebuffer25426``) are among eco-6's eight. ``signoff/kalymnos_sou_eco.toml``
named eco-6's cells, so its ``[frozen]`` check could not pass on a clean
checkout. Since commit 11aa318 the make target removes the cache before the
patch, and the except list names eco-7's nine moved cells.

A second run of ``make eco`` from an empty cache, on a copy of the same base
(the synthesis and layout folders of rel-8 in the main checkout's
``build/``), wrote the same ``eco.patch`` and the same ``6_final.def``, byte
for byte (``cmp``), and the same ``eco_changes.rpt``. ``signoff run
signoff/kalymnos_sou_eco.toml --only frozen,goals`` on that layout with the
new list:

::

   PASS  frozen       7 of 7 items passed, 203 s
           note: placement: frozen.except allows 37 changes
           note: clock_tree: frozen.except allows 32 changes
   figures: eco_instances=206

(``goals`` errs in that run only because ``--only`` left out the checks that
measure its other figures.)

From ``build/eco/flow/eco.log`` of eco-7 (stage timing: setup at SS, hold at
FF, on the stage's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Base on global routes
     - setup +32.0 ps, hold +6.7 ps
   * - Patch placed (190 cells and 7 ties), on global routes
     - setup -142.3 ps, hold +6.3 ps
   * - Patch routed (505 nets), before repair
     - setup -120.2 ps, hold +5.4 ps
   * - After sizing repair and the second routing round (711 nets)
     - setup +13.5 ps, hold +5.4 ps
   * - Changes
     - 197 added, 9 moved, 72 resized, 28 removed, 711 nets rerouted
   * - Design area, cells
     - 47,410 um2 (base 47,396), 136,631 cells (base 136,462; SLVT 4.88%)

The four flags sit on the clock leaves of ``record_q`` flops of their own
loops, 2.2 to 8.8 um away, behind them in chains 4, 3, 4 and 4.

A register-by-register proof of eco-7 (runs eco-8 and eco-9)
------------------------------------------------------------

``make eco-layout-equivalence`` of the whole run proved the ECO layout
against the changed RTL directly, with registers free, and ended without a
verdict (exit 2): its search for a relation between the registers used up
its share at 2,652 s of the 3,600 s budget. The proof was then split in two,
each step decided:

#. The ECO synthesis against the changed RTL (``tools/equivalence.sh``, as
   ``make eco-equivalence``): equivalent, in about a minute.
#. The ECO layout's netlist against that synthesis, each register paired
   with the register of its name (``tools/equivalence_paired.sh``:
   ``registers: paired``, ``polarity: either``, ``controls: plain``).

On eco-7 the second step failed in 34 s. All 29,651 registers paired by
name, and eight points differed:

* The clock pins of the four overflow flags. The ECO netlist clocks them
  from ``core_clk``; the stage had hung each on the leaf of a ``record_q``
  flop whose leaf lies two buffers below that record's clock gate
  (``g_record[1].u_record_gate.u_icg`` for stream 0), so a flag would change
  only in a cycle in which that record is written. The stage's test for an
  ungated leaf looked at the leaf's own driver alone. It now follows the
  drivers back through the tree's buffers to the port, and the patch refuses
  a new flop that the ECO netlist clocks from anything but an input port.
  None of ``make eco-scan-shift`` (the gates pass the clock in shift mode),
  the stage's timing or ``[frozen]`` could see this.
* The data pins of the read path's four ``flush_request_q`` registers, which
  the next stepping holds at 0 (a stall sends no flush request). The patch's
  rewiring, which keeps a rewiring on simulation words, had put them on the
  base net ``u_commit._06814_``, an AND of queue counts and the scheduler's
  pointer that was 0 in every simulation word but is 1 in some states. An
  endpoint that the ECO netlist holds at a constant now takes a tie.

eco-8 is the stage with the leaf fix alone: the flags sit on the leaves of
``committed_q[5]``, ``queue_write_q[0]``, ``committed_q[6]`` and
``queue_read_q[1]`` of their own loops, 3.8 to 12.7 um away, in chains 4,
3, 3 and 4; 197 cells added, 5 moved, 68 resized, setup +13.0 ps and hold
+5.4 ps at the stage. Its paired proof then failed only on the four
``flush_request_q`` data pins.

eco-9 added the ties at the patch's constant endpoints (the four
``flush_request_q`` data pins) and was otherwise eco-8: 197 cells added, 9
moved, setup +13.8 ps. Its paired proof failed in 34 s on the data
pin of ``u_regs.core_rdata[1]``: the register file's read data differed from
the ECO synthesis with the address at 0xFFF, a table read pending
(``table_busy``) and a write request held. The patch had rewired four base
pins inside the read-data logic (``u_regs._2003_/A``, ``u_regs._2426_/A1``
and ``B1``, ``u_commit._22131_/C``), each kept on simulation words alone.
The make target now runs the patch with ``--no-rewiring``, so that every
changed endpoint is grafted from the ECO netlist on cuts that the solver
proves.

The sign-off command's ``equiv`` check sees the same faults:
``signoff run signoff/kalymnos_sou_eco.toml --only equiv`` on eco-7's layout
(the build of rel-8) reads

::

   FAIL  equiv        5 of 6 items passed, 137 s
           fail registers: 10 of 28761 registers' next states differ from the synthesised netlist:
           u_commit.g_stream[0].u_loop.overflow_q, ... u_read_path.flush_request_q[0] and 5 more

(the four flags, the four flush requests and ``u_regs.core_rdata[0]`` and
``[1]``, from its ``points.txt``).

The ECO layout (run eco-10, commit 76a527c)
-------------------------------------------

The patch: 142 grafted cells and 59 at the points (201), 52 base pins
reconnected and none inside the logic, the four flush-request data pins on
ties, 28 base registers removed. The stage, from ``build/eco/flow/eco.log``
and ``reports/eco_changes.rpt`` (stage timing: setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Base on global routes
     - setup +32.0 ps, hold +6.7 ps
   * - Patch placed (201 cells, 4 ties at the patch's constants and 7
       shared by the removed registers' loads)
     - setup -142.3 ps, hold +6.3 ps
   * - Patch routed (536 nets), before repair
     - setup -125.1 ps, hold +5.4 ps
   * - After sizing repair and the second routing round (752 nets)
     - setup +13.3 ps, hold +5.4 ps
   * - Changes
     - 212 added, 6 moved, 70 resized, 28 removed, 752 nets rerouted;
       218 of the 300 instances allowed
   * - Design area, cells
     - 47,411 um2 (base 47,396), 136,646 cells (base 136,462), SLVT 4.89%
   * - New flags
     - on the ungated leaves of ``remaining_q[6]``, ``queue_write_q[0]``,
       ``committed_q[6]`` and ``queue_read_q[1]`` of their own loops, 3.5 to
       12.7 um away, in chains 4, 3, 3 and 4

Checks of eco-10, each on the layout that ``make eco`` builds from commit
76a527c in the main checkout:

* ``tools/equivalence.sh`` on the ECO synthesis against the changed RTL:
  EQUIVALENT (exit 0).
* ``tools/equivalence_paired.sh`` on the ECO layout against the ECO
  synthesis: "EQUIVALENT (exit 0): the Lean checker accepted the certificate
  of mode strict, register by register", 29,651 registers paired, scan_en
  held at 0, in 6.6 s of wall time (its report.json).
* ``signoff run signoff/kalymnos_sou_eco.toml --only frozen``: PASS, 7 of 7
  items ("placement: frozen.except allows 34 changes", "clock_tree:
  frozen.except allows 32 changes").
* ``signoff run signoff/kalymnos_sou_eco.toml --only equiv``: PASS, 6 of 6
  items, in 62 s.

The whole sign-off of this layout is recorded in
``runs/signoff_whole_76a527c.rst``.
The ECO on the base with the L9 fix (runs eco-11 to eco-15)
-----------------------------------------------------------

The fix of review row L9 changed the base RTL, so synthesis, the base layout
and the ECO were made again. Each run below is ``make eco`` in the main
checkout on the base layout of commit 42cef99 (DEF sha256 ``37a61c87...``,
which ``make signoff`` rebuilt on a clean clone of 37b6540), unless it says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What changed
     - Result
   * - eco-11
     - none: the ECO netlist was the one left in ``build/`` from the RTL
       before the fix, since make built it only when it was missing
     - 9,667 instances in the patch, 9,738 cells added or moved; the stage
       stopped at its limit of 300. make now remakes the ECO synthesis when
       the content of the base RTL, the patches of ``eco/``, the constraints
       or the synthesis script changes (commit eb3eccc).
   * - eco-12
     - the ECO netlist of the fixed RTL
     - 1,539 instances in the patch, 1,601 cells added or moved; stopped.
       After the points, 338 endpoints still differed in simulation (51 on
       the base of eco-10), 165 in each of streams 1 to 3 and 11 in
       stream 0.
   * - eco-13
     - points: base nets that compute the head's size only as far as their
       loads observe it count as copies of it (nets within 1 in 64
       simulation words of it, nets that imply it, and nets equal to it with
       one select of its window read held); loads return to the base
       function on a tie
     - streams 1 and 2 as stream 0; stream 3 still had 165 endpoints; 653
       instances in the patch, 743 cells added and 19 moved (762)
   * - eco-14
     - ECO RTL: ``pair_size`` kept as a second point; points of the form
       ``stalled ? y : x`` with both y and x base functions, built as one
       AO22 on each copy of x
     - 44 endpoints after the points, 143 instances in the patch; the
       stage: 259 added and 33 moved (292), setup -47.6 ps at SS after one
       round of sizing
   * - eco-15
     - the stage: up to two rounds of sizing and routing
     - 260 added, 34 moved (294); setup -35.6 ps at SS (TNS -2,374 ps),
       hold +3.9 ps at FF

The runs of eco-13 to eco-15 were the patch script run by hand into its own
folder where only the script changed, and ``make eco`` for the stage. The
buffering move added to the stage's setup repair in one further run changed
nothing (the same DEF, sha256 ``b8e1e519...``) and was taken out again.

The ECO layout (eco-15) and what it misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - eco-15
   * - Patch
     - 143 instances: 107 at the points (AND2 and OR2 on the size bits'
       copies, AO22 on the pair sums of the four loops), the rest grafted;
       45 base pins reconnected, none inside the logic; the four flush
       requests on ties; no base register removed (the idle hold of row L9
       keeps the read path's held counters in the next stepping)
   * - Changes
     - 260 added, 34 moved, 191 resized, 0 removed, 1,118 nets rerouted;
       294 of the 300 instances allowed
   * - Stage timing, before repair
     - setup -248.5 ps at SS, hold +4.6 ps at FF
   * - Stage timing, after two rounds of sizing
     - setup -35.6 ps at SS (TNS -2,374 ps), hold +3.9 ps at FF
   * - Slew
     - 27 pins over the 320 ps limit, up to 394 ps: the point gates' control
       inputs (each loop's ``stalled_q`` net drives every gate of its loop)
       and two buffers behind one of those nets
   * - Design area
     - 47,637 um2
   * - New flags
     - on the ungated leaves of ``committed_q[4]``, ``retired_bytes_q[2]``,
       ``committed_q[2]`` and ``remaining_q[4]`` of their own loops, 1.0 to
       8.5 um away, all in chain 3
   * - Equivalence
     - ``make eco-layout-equivalence``: the ECO synthesis against the
       changed RTL, then the layout against it register by register with
       scan_en held at 0: both EQUIVALENT (exit 0)
   * - Scan shift
     - ``make eco-scan-shift``: 16 passed, 0 failed
   * - ``signoff run ... --only frozen,goals``
     - frozen PASS, 7 of 7 ("placement: frozen.except allows 34 changes",
       "clock_tree: frozen.except allows 4 changes"); goal ``eco_instances``
       = 294 passes, the other goals need figures that only a whole run
       makes

The worst setup path runs from ``u_preempt.step[1]`` and ``u_commit.freeze_q``
through window 2's head read, a size bit's copies (whose inverters setup
repair enlarged, so that the window's OA21 drives 30 fF with a 170 ps slew),
an AO22 of the pair sum and the grafted gates of ``retired_bytes_q[2]``. In
eco-10 the same kind of path met the clock: there the base read the head's
size through nets that the points could take, and the patch had no AO22 and
fewer grafts. Three causes are left: the control nets of the points are not
buffered per group of gates, the grafted cells are placed beside their loop
and not beside their loads (one drives 12.5 fF into a single D pin), and the
stage repairs by sizing alone, since each buffer counts against the 300 and
294 are used. None of them was tried in this session.

What eco-12's cause was: in the base synthesis of 42cef99, the retire logic
of loop 3 reads the window's slot flags more widely than the other loops'
(its ``retired_generated_q[1]`` reads 3,316 slot flag registers, against
1,918 in loop 1, by a trace of the routed netlist), so that its pair sum is
not made from the head size's net. The kept ``pair_size`` gives the patch a
second point there. This is a reading of the netlist and of the patch's
endpoint counts by loop; synthesis itself was not examined.

Sign-off of eco-15 (slack, electrical, frozen, goals)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kalymnos_sou_eco.toml -j 4 --only
slack,electrical,frozen,goals`` on eco-15 (``make eco`` on a new machine
from commit 4e887c6 made the same DEF, sha256 ``b8e1e519...``)::

   PASS  frozen       7 of 7 items passed, 242 s
   FAIL  electrical   11 of 13 items passed, 865 s
           fail slew/func/SS: 3 pins over; worst rebuffer16620/A 0.3964 ns (at most 0.32), rebuffer16619/Y 0.3825 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst rebuffer16620/A 0.3964 ns (at most 0.32), rebuffer16619/Y 0.3825 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed, 868 s
           fail setup/func/SS: -0.018664 ns (at least 0), u_preempt.step[1]$_SDFFE_PP0P_/QN to u_commit.g_stream[2].u_loop.retired_bytes_q[2]$_SDFF_PP0_/D; 92 of 62795 endpoints miss, by 0.7152 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.018664 hold_slack_ns=0.00446 eco_instances=294

The goals check failed only for figures that a partial run does not make
(``bench_bytes_per_kcycle``, ``die_area_um2``); ``eco_instances`` passed.
Two further stage runs from the same patch gave the same DEF and were taken
out: a new cell that drives a base net pulled towards that net's loads (no
grafted cell drives a base net in this patch, so nothing moved), and a
second slew repair after the setup repair of each round (it found no pin
over the limit on the round's estimate). Both misses stand in
``signoff/pending``.

Placement at the median of the nets' boxes (run eco-16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reading of eco-15's routed database, with its wires extracted in a session
of the router, showed where its worst path lost time. The grafted cells of
loop 2 (``u_commit.eco_61`` to ``eco_70``) stood in one row at y = 33 um,
between x = 200 and 209 um, while the register that ``eco_61`` drives
(``retired_bytes_q[2]``) stands at (170.8, 48.6): 35 um across and 16 um up,
12.5 fF on one D pin. ``eco_68`` reads window 2's OA21 ``u_window2._07178_``
at x = 290 um from x = 203 um, which put 30.4 fF and a slew of 170 ps on
that gate. The cause was the stage's placement, not the legalizer: each new
cell went to the mean of the pins of its nets, with a base net counted by
its driver alone, so one far driver (``rebuffer26016`` at x = 266 um, which
drives ``eco_61`` and ``eco_62`` over a base net) pulled the cells away from
the loop. Every cell on that path was already SLVT, so threshold swaps could
not mend it (a first try of the threshold pass below, on the same layout,
swapped 600 cells and moved setup from -35.4 to -35.9 ps).

The stage now places each new cell at the point of least half-perimeter wire
length of its nets with the other pins held: in each axis, the median of the
ends of the boxes of its nets' other pins, every pin of a base net counted;
clock and scan nets do not pull. The points are repeated 30 times, since
the new cells read one another. Two passes follow the last round of repair
and routing, both on that round's extracted wires: each driver of a pin
over the slew limit takes the next larger drive of its function where the
wider cell fits at its own origin (so it is resized and not moved), and its
nets are routed again; then the cells of the setup paths that miss the
margin take SLVT in batches of 20, each batch kept only if it raises the
worst setup slack, and a swap is taken back if hold falls below 2 ps. A
change of flavor keeps the footprint, the pins and every wire, so the
extraction still holds after it. The in-place upsizing was tried on eco-16's
database in a session of its own with the slew limit lowered to 150 ps
(3,047 drivers resized in place, ``check_placement`` clean); in eco-16
itself no pin was over the limit, so it changed nothing.

``make eco`` at 4 threads on the same patch (143 instances, unchanged) and
the same base (DEF sha256 ``37a61c87...``), commit e5a78ce; the run by hand
into ``build/eco/try1`` before it gave the same DEF:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - eco-16
   * - Legalization of the new cells
     - 1.0 um from their points on average, 7.8 um at most (stream 0's
       overflow flag)
   * - Placed, on global routes
     - setup -139.7 ps at SS, hold +7.3 ps at FF
   * - Routed, extracted, before repair
     - setup -119.0 ps (TNS -12,591 ps), hold +5.8 ps; 145 pins over a slew
       or capacitance limit with the scan controls free
   * - After repair round 1
     - setup +11.9 ps, hold +5.7 ps
   * - After repair round 2
     - setup +9.6 ps, hold +5.7 ps
   * - Slew upsizing
     - 0 pins over the limit, nothing resized
   * - Threshold pass
     - 20 cells to SLVT: setup +10.6 ps; the second batch gained nothing and
       was taken back
   * - Final, on the stage's extraction
     - setup **+10.6 ps** at SS, TNS 0, hold **+5.7 ps** at FF, electrical
       report empty (no slew, capacitance or fanout miss), 0 routing markers
   * - Changes
     - 259 added, 31 moved, 258 resized, 0 removed, 1,325 nets rerouted:
       **290** of the 300 instances allowed
   * - Register clock skew (stage's extraction)
     - core_clk 27.2 ps at SS, 23.9 ps at FF (target 30 ps)
   * - Design area
     - 47,636 um2
   * - New flags
     - on the leaves of ``written_q[0]``, ``retired_written_q[0]``,
       ``stalled_q`` and ``remaining_q[4]`` of their own loops, 3.8 to 9.0 um
       away, all in chain 3
   * - DEF
     - sha256 ``e601d728...``
   * - Equivalence
     - ``make eco-layout-equivalence``: both proofs EQUIVALENT (exit 0)
   * - Scan shift
     - ``make eco-scan-shift``: 16 passed, 0 failed

The ``[frozen]`` table of ``signoff/kalymnos_sou_eco.toml`` now lists the 31
base cells that this run moved, from its ``reports/eco_changes.rpt``. The
sign-off of eco-16 is recorded in the run records named in ``runs/runs.rst``.


The ECO on the mended base (runs eco-17 to eco-19)
--------------------------------------------------

The register handshake mend (commit 326eebe, review rows L3 and L10) changes
the RTL that both steppings share, so the base was laid out again (flow-15,
DEF sha256 ``4fcb65fb...``, 92,780 synthesized cells) and the next
stepping's synthesis (92,149 cells) and patch were made again on it. Each
run below is ``make eco`` in the work tree at the commit named, with the
patch script run by hand into a folder of its own where only its options
changed; the slack is the stage's own, setup at SS and hold at FF on its
extraction.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What changed
     - Result
   * - eco-17
     - none (commit 167cf91): the patch of eco-14 to eco-16 on the new base
     - points: 36 of 36 rectified, 41 endpoints left with 6,088 mismatching
       words; the comparison on the base with the points then found 437
       endpoints that differ only under the solver's counterexamples (154,
       128 and 155 in streams 0, 1 and 3, none in stream 2), all grafted:
       1,470 instances in the patch, and the stage stopped at its limit
       with 1,571 cells added or moved
   * - (patch only)
     - the solver's endpoint cone 20,000 in place of 3,000, by hand
       (``build/eco/patch_cone``)
     - 657 instances; stream 2 now failed (165 endpoints) and the others
       passed, so which stream fails follows the words that the first
       comparison's counterexamples add, not the cone
   * - (patch only)
     - rewiring inside the base logic allowed, by hand
       (``build/eco/patch_rewire``)
     - 1,227 instances
   * - eco-18
     - the points in up to four rounds, each from the base without points
       with every counterexample of the round before added to the words,
       keeping the round with the fewest changed endpoints (commit d5ef078,
       ``--point-rounds 4`` in ``make eco-patch``)
     - round 1: 635 endpoints change, 437 only by a counterexample; round 3:
       203 change, none only by a counterexample. 121 instances in the
       patch, 41 base pins reconnected. The stage: 229 added and 18 moved
       (247), setup -42.0 ps (TNS -2,236 ps), hold +5.5 ps, 17 pins over a
       slew or capacitance limit. The worst path ends in the grafted AO32x2
       ``u_commit.eco_32``, placed 64 um from the register
       ``retired_bytes_q[5]`` that it drives over 20.6 fF, since four of its
       five inputs come from the east
   * - eco-19
     - the output net of a new cell counts once for each of its input nets
       when the cell is placed (commit dc8590c, ``flow/eco.tcl``)
     - 230 added and 32 moved (**262** of 300), 158 resized, 1,039 nets
       rerouted; no pin over a limit; setup **-27.4 ps** (TNS -2,147 ps),
       hold +5.5 ps; DEF sha256 ``04274f13...``

The worst path of eco-19 runs from ``u_commit.freeze_q`` through the window
read of stream 0 and the head size's copy (an OA21x2 driving 39 fF at a
219 ps slew into two INVx13 that setup repair chose) to the point gate
``u_commit.eco_pt_6_0`` (44 ps), the pair-size adder, the point
``eco_pt_3_1`` and the commit queue's count into ``queue_count_q[2]``. The
stage's two sizing rounds read -25.2 and -27.2 ps and stopped, and the
threshold pass took its first batch back. On flow-14 the same patch met
setup by +10.6 ps, since its points lay on paths with more slack. No
sign-off command has run on eco-19, and the next stepping is not signed off
on the mended base (``signoff/pending``). The ``[frozen]`` table of
``signoff/kalymnos_sou_eco.toml`` lists the 32 base cells that eco-19
moved. eco-19's equivalence, scan shift and four-state runs are given in
``runs/signoff_whole_a14350b.rst``.
