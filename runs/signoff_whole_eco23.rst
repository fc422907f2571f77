Whole sign-off of the next stepping on eco-23 (run rel-16)
==========================================================

``signoff run signoff/kalymnos_sou_eco.toml -j 8 --record`` ran in the main
checkout at commit f5ade2b from 20:13 UTC on 2026-12-23 and took 8,349 s.
Its ``build/`` held the base layout flow-15 (DEF sha256 ``4fcb65fb...``),
rebuilt by ``make finish`` from an empty ``build/`` at the start of the
session, and the ECO layout eco-23 that ``make eco`` wrote at commit 8063162
(DEF sha256 ``7297d8d1...``, ``runs/eco_stage.rst``). The flow and sign-off
files that the ECO stage and this run read are the same in f5ade2b; the
commits between only add documents, ``make spef-compare`` and the
``[frozen]`` list and pending rows below. A clean clone of 54166a0 built
flow-15 and eco-23 again by ``make eco`` while this run went on, with the
same DEF sha256 of both (``7297d8d1...`` for eco-23), byte for byte.

An earlier start of this command on the same layout at 54166a0 failed the
slack check after 1,063 s, with every check that had reported by then
passing: ``nothing fails under the pending row kalymnos_sou_eco:slack:
remove the row``. It was stopped there, and commit 4987e26 took the two
pending rows of the next stepping out of ``signoff/pending`` (slack, and
record, which this run answers). No figure of that start is used here.

**The next stepping is signed off: SIGNOFF PASS for kalymnos_sou_eco**, 29
checks passed, with setup +25.1 ps at SS and hold +5.3 ps at FF by the
sign-off's timing, ``[frozen]`` 7 of 7 and the goal ``eco_instances`` = 261
(at most 300). The run wrote its 16 figures to ``runs/signoff.csv``, in
place of the rows of rel-12 (eco-16, the ECO of the base before the
register handshake mend); the file is committed with this record.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  crossings    7 of 7 items passed, 264 s
   PASS  design       14 of 14 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  frozen       7 of 7 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 781 s
   PASS  parasitics   3 of 3 items passed, 1072 s
   PASS  electrical   13 of 13 items passed, 1073 s
   PASS  slack        39 of 39 items passed, 1080 s
   PASS  corners      11 of 11 items passed, 1082 s
   PASS  power        4 of 4 items passed, 1167 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  macros       15 of 15 items passed, 1410 s
   PASS  rtl          7 of 7 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  routing      6 of 6 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 3144 s
   PASS  drc          3 of 3 items passed, 3172 s
   PASS  exceptions   3 of 3 items passed, 8346 s
   PASS  clocks       16 of 16 items passed, 8346 s
   PASS  constrained  19 of 19 items passed, 8346 s
   PASS  sdc          21 of 21 items passed, 8349 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92131 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21526 wire_length_um=2.0668e+06 power_mw=120.48 period_ns=1.111 setup_slack_ns=0.025122 hold_slack_ns=0.005337 timed_endpoints=1.2728e+05 exceptions=15 excepted_endpoints=336 max_delays_ns=13.611 eco_instances=261
   SIGNOFF PASS kalymnos_sou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Notes that the run printed, in part::

   PASS  frozen       7 of 7 items passed, 514 s
           note: placement: frozen.except allows 30 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  rtl          7 of 7 items passed, 1570 s
           note: not a full proof: 63 of 91711 compare points rest on 20000 random cycles (u_commit.g_stream[0].u_loop.region_product_q[12], u_commit.g_stream[0].u_loop.region_product_q[14], u_commit.g_stream[0].u_loop.region_product_q[16] and 60 more)
   PASS  drc          3 of 3 items passed, 3172 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 166556 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3144 s
           note: all: set aside by rule, without proof, and redrawn: 15, 16, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  constrained  19 of 19 items passed, 8346 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n

Figures of its report (``build/signoff/kalymnos_sou_eco/report.json``):
231 cells added, 30 moved, 294 resized, 0 removed, 137,250 placed cells,
21,526 um2 of cell area, coverage 99.57% of lines (1,632 of 1,639) and
97.96% of branches (721 of 736), mutants 90% (27 of 30) and 85% in control
(17 of 20), static IR drop 1.65% on VDD and 1.60% on VSS, clock skew 32.9
ps, port skew 14.6 ps, clock slew 23.7 ps, 387.1 pF of wire capacitance,
0 router and 0 rule violations.

Surviving mutants, as the run named them: 1, 20 and 30 of the whole set
and 98, 103 and 108 in control.

* 1: ``sou_retire_scheduler.sv:295``, ``stage_a_q[k].issue.valid &
  !stage_a_q[k].save`` stuck at 0, in the logic of
  ``u_commit.u_scheduler.g_done[2].pending``.
* 20: ``sou_retire_scheduler.sv:224``, ``flush_a_q[1]`` stuck at 0 under
  ``read_displace``.
* 30: ``sou_retire_scheduler.sv:232``, a constant's bit 1 inverted in the
  logic of ``flush_a_q``.
* 98: ``sou_preempt.sv:447``, bit 1 of the quiet count's increment
  inverted.
* 103: ``kalymnos_sou.sv:929``, ``!core_reset`` stuck at 1 in the logic of
  ``pre_done_error``.
* 108: ``sou_preempt.sv:669``, ``state == LOAD_FLAGS`` stuck at 0 in the
  logic of ``u_preempt.reading``.

20, 98, 103 and 108 also survived in rel-12 and have their reasons in
``doc/verification.rst`` (Coverage and mutants). 30 acts as mutant 29 of
that table. 1 is, by a reading of the RTL and not by a run, observable in
the next stepping only through the read path's idle hold, in a case that
the base's bench reaches through its stall trials and the next stepping's
bench does not reach (``doc/verification.rst``, Results of the next
stepping); no test for it was added, and it stands as a known gap.

The project's checks on eco-23 (``runs/eco_stage.rst``), in the main
checkout on the same layout, not inside ``make signoff``: both steps of
``make eco-layout-equivalence`` EQUIVALENT, ``make eco-scan-shift`` 16 of 16
chains (28,794 flops), ``make eco-four-state`` with no unknown in the
smoke, core_reset and fabric_reset runs, ``make vt-share`` on the ECO
netlist 4.74% SLVT (limit 32%).

Not run
-------

``signoff run --release`` on this level, and a whole ``make signoff`` of
both levels from a clean checkout, were not run on these layouts.
