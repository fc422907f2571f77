Whole sign-off of the next stepping on eco-16 (run rel-12)
==========================================================

``signoff run signoff/kalymnos_sou_eco.toml -j 8 --record`` ran on a clean
clone of commit b6293e7 from 19:16 UTC on 2026-12-22, once the base's
release run rel-11 had ended (``runs/signoff_release_base_10430fa.rst``).
Its ``build/`` was a link to the build of the main checkout, which held the
base layout flow-14 (DEF sha256 ``37a61c87...``) and the ECO layout eco-16
that ``make eco`` wrote at commit e5a78ce (DEF sha256 ``e601d728...``,
``runs/eco_stage.rst``); the flow and sign-off files that the ECO stage and
this run read are the same in b6293e7. The run took 7,827 s.

**The next stepping is signed off: SIGNOFF PASS for kalymnos_sou_eco**, 29
checks passed, with setup +18.3 ps at SS and hold +4.5 ps at FF by the
sign-off's timing, ``[frozen]`` 7 of 7 and the goal ``eco_instances`` = 290
(at most 300). The run wrote its 16 figures to ``runs/signoff.csv``, in
place of the rows of eco-10 (rel-9); the file is committed with this
record. The two pending rows of the next stepping (setup and slew of eco-15)
were taken out at b6293e7, since the slack and electrical checks on eco-16
pass.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  crossings    7 of 7 items passed, 330 s
   PASS  design       14 of 14 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  frozen       7 of 7 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  macros       15 of 15 items passed, 983 s
   PASS  parasitics   3 of 3 items passed, 993 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        39 of 39 items passed, 1000 s
   PASS  corners      11 of 11 items passed, 1000 s
   PASS  lvs          7 of 7 items passed, 1051 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  power        4 of 4 items passed, 1346 s
   PASS  rtl          7 of 7 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  routing      6 of 6 items passed, 2760 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  mutants      2 of 2 items passed, 3004 s
   PASS  exceptions   3 of 3 items passed, 7823 s
   PASS  clocks       16 of 16 items passed, 7824 s
   PASS  constrained  19 of 19 items passed, 7824 s
   PASS  sdc          21 of 21 items passed, 7827 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92303 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21677 wire_length_um=2.0611e+06 power_mw=120.68 period_ns=1.111 setup_slack_ns=0.018341 hold_slack_ns=0.00446 timed_endpoints=1.2727e+05 exceptions=16 excepted_endpoints=333 max_delays_ns=15.822 eco_instances=290
   SIGNOFF PASS kalymnos_sou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Notes that the run printed, in part::

   PASS  frozen       7 of 7 items passed, 529 s
           note: placement: frozen.except allows 31 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  rtl          7 of 7 items passed, 1741 s
           note: not a full proof: 57 of 91702 compare points rest on 20000 random cycles (u_commit.g_stream[0].u_loop.region_product_q[10], ... and 54 more)
   PASS  drc          3 of 3 items passed, 2946 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 169122 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3004 s
           note: all: set aside by rule, without proof, and redrawn: 15, 16, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  constrained  19 of 19 items passed, 7824 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n

Figures of its report (``build/signoff/kalymnos_sou_eco/report.json``):
259 cells added, 31 moved, 0 removed, 140,332 placed cells, 21,677 um2 of
cell area, coverage 99.57% of lines and 97.82% of branches, mutants 90%
(27 of 30) and 85% in control (17 of 20), static IR drop 1.65%, clock skew
28.5 ps, port skew 14.3 ps, clock slew 25.4 ps, 0 router and 0 rule
violations. The surviving mutants are 2, 20 and 30 of the whole set and 98,
103 and 108 in control; 20, 98, 103 and 108 also survive on the base
(``doc/verification.rst``, Coverage and mutants), and 2 and 30 were not
looked into.

The project's checks on eco-16 (``runs/eco_stage.rst``): both steps of
``make eco-layout-equivalence`` EQUIVALENT, ``make eco-scan-shift`` 16 of 16
chains, ``make eco-four-state`` with no unknown, ``make vt-share`` on the ECO
netlist 5.85% SLVT (limit 32%). They ran in the main checkout on the same
layout, not inside ``make signoff``.

An earlier start of this level's sign-off, on the same layout from the main
checkout at a9f44c2 (before the pending rows were taken out), was set off by a dry run of ``make signoff``
while rel-11 ran, and was stopped after 1,759 s, so that the two would not
share the machine's memory. Its slack and electrical checks had passed and
named the two pending rows as nothing failing under them; no figure of it
is used here.

Release
-------

``signoff run --release`` on this level compares its figures with the rows
that this run wrote, so it needs a run of its own after they are committed.
