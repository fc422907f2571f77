Register skew at SS on the closing tree
=======================================

Runs flow-12 and flow-13. Register skew at SS is read from the flow's clock
report (``flow/report_clock.tcl`` on the flow's extraction), against the
plan's 30 ps.

Cause
-----

The RTL changes after flow-10 (the stall flush fix, the arbiter's head bank
and the address arrays numbered from 0) moved the placement, and the tree
built on it came out with a late subtree after routing. Flow-12, the flow of
the whole sign-off run on a clean clone of commit 232e65a, ended at 40.2 ps.
The clock stage after routing, which swaps the clock gate above the latest
register to SLVT, could do nothing:

::

   Clock ECO: core_clk registers spread over 40.2 ps, target 28.0 ps
   Clock ECO: the latest register u_preempt.flags_q\[190\]$_SDFFE_PP0P_ has no ICGx1_ASAP7_75t_L above it
   Clock ECO: 0 gates swapped, spread 40.2 ps

About 1,100 registers arrived 352 to 368 ps, against a mean of 339.4 ps. All
of them sit below ``clkbuf_6_6_0_core_clk``, an SLVT buffer of the largest
size that drives twelve long trunks, whose children then take 48 to 61 ps a
stage against about 33 ps elsewhere. The tree builder and the trim before
routing saw this subtree on estimated wires, where the spread was 20.3 ps. On
the global routes of the same tree the spread is already 39.7 ps, with the
same registers latest (a probe of the route stage's first global route), so
the global routes are the first point where the late subtree can be seen.

Fix
---

Two steps were added (commit c07e332, ``flow/README.rst``):

- On the global routes, before the timing repair, the route stage upsizes the
  clock buffers above the registers that arrive more than 24 ps after the
  earliest. A change is judged by the summed lateness past that limit and
  kept when it falls by 10 ps without the spread growing. A first probe that
  kept a change only when the spread fell stopped after one buffer, because
  several branches shared the latest arrival.
- After routing, where the latest registers sit behind SLVT buffers and no
  clock gate, the clock stage swaps buffers above the earliest registers from
  SLVT to LVT, judged in the same way by their summed earliness. The flavours
  share outline and pins, so no wire moves. On flow-12's routed database alone
  this step brought the spread from 40.2 to 29.5 ps with 22 swaps, and setup
  from +29.3 to +24.2 ps.

Flow-13 ran commit c07e332 from the clock tree stage on, with the synthesis,
floorplan, grid and placement of flow-12 (the same inputs), at 8 threads:

::

   Clock trim: core_clk registers spread over 39.7 ps, 8820 ps past 350.3 ps
   Clock trim: clkbuf_7_3_0_core_clk BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, spread 39.7 to 35.4 ps, 8646 to 6142 ps past the limit
   Clock trim: 13 buffers upsized in 200 trials, spread 35.2 ps
   Clock ECO: core_clk registers spread over 32.5 ps, 800 ps before 335.2 ps
   Clock ECO: 8 buffers swapped in 67 trials, spread 29.0 ps
   Clock ECO: worst setup 44.6 to 48.5 ps, worst hold 5.4 to 5.4 ps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - flow-12 (232e65a)
     - flow-13 (c07e332)
   * - Register skew at SS
     - 40.2 ps
     - 29.0 ps
   * - Register skew at FF
     - 37.7 ps
     - 33.7 ps
   * - Register insertion at SS, min / mean / max
     - 327.8 / 339.5 / 368.0 ps
     - 334.3 / 345.8 / 363.3 ps
   * - Worst setup at SS, final
     - +29.1 ps
     - +48.3 ps
   * - Worst hold, final
     - +5.6 ps
     - +5.4 ps
   * - Routing markers, final
     - 0
     - 0
   * - SLVT share
     - 4.69% of 136,423 cells
     - 4.84% of 136,462 cells

The plan's target is met with 1.0 ps to spare, and skew at FF stays over
30 ps, for which the plan sets no target. The step on the early side adds
insertion delay (6.3 ps at the mean), and the greedy search stops when no
single buffer gains 10 ps, so a tighter spread was not looked for.
