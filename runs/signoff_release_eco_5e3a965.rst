Release run of the next stepping (run rel-13)
=============================================

``signoff run signoff/kalymnos_sou_eco.toml -j 8 --release`` ran on a clean
clone of commit 5e3a965 from 21:47 UTC on 2026-12-22, its ``build/`` a link
to the build of the main checkout, which held the same base layout flow-14
(DEF sha256 ``37a61c87...``) and ECO layout eco-16 (DEF sha256
``e601d728...``) that the whole run rel-12 signed off
(``runs/signoff_whole_eco16.rst``). Its record check compares the figures
with the rows that rel-12 wrote, committed in b73d28d. From 22:45 the CI
job of 5e3a965 ran beside it on 6 cores (14 passed); the machine's memory
stayed under 28 GB of 47.

The last line of the run: **SIGNOFF PASS kalymnos_sou_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults**.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 106 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  crossings    7 of 7 items passed, 322 s
   PASS  design       14 of 14 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  frozen       7 of 7 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 946 s
   PASS  parasitics   3 of 3 items passed, 1044 s
   PASS  electrical   13 of 13 items passed, 1045 s
   PASS  corners      11 of 11 items passed, 1058 s
   PASS  slack        39 of 39 items passed, 1058 s
   PASS  macros       15 of 15 items passed, 1134 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  power        4 of 4 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 1575 s
   PASS  ir           2 of 2 items passed, 1931 s
   PASS  routing      6 of 6 items passed, 2972 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  mutants      2 of 2 items passed, 3200 s
   PASS  exceptions   3 of 3 items passed, 8243 s
   PASS  clocks       16 of 16 items passed, 8245 s
   PASS  constrained  19 of 19 items passed, 8245 s
   PASS  sdc          21 of 21 items passed, 8249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92303 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21677 wire_length_um=2.0611e+06 power_mw=120.68 period_ns=1.111 setup_slack_ns=0.018341 hold_slack_ns=0.00446 timed_endpoints=1.2727e+05 exceptions=16 excepted_endpoints=333 max_delays_ns=15.822 eco_instances=290
   SIGNOFF PASS kalymnos_sou_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
