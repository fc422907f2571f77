Whole sign-off of commit 76a527c (run rel-9)
============================================

``make signoff SIGNOFF_JOBS=6 ECO_SIGNOFF_ARGS=--record`` ran on a clean
clone of commit 76a527c with an empty ``build/``, from 23:33 UTC on
2026-12-21. The base was compared with the record that run rel-8 wrote
(``runs/signoff_whole_aee2b8f.rst``), and the next stepping recorded its
own figures. The base layout is the same as rel-8's (``6_final.def`` equal
byte for byte), and the ECO layout is run eco-10 (``6_final.def`` equal byte
for byte to that of ``make eco`` in the main checkout).

**The base stepping is signed off: SIGNOFF PASS for kalymnos_sou.**

The project's checks
--------------------

::

   scan_shift: 16 passed, 0 failed                       (base, 28,783 flops)
   four_state: PASS   (smoke, core_reset, fabric_reset; 0 unknown)
   PASS utilization: 46.8% of 96704 um2, target 46% +- 2.0 points
   vt_share: PASS SLVT 4.84% of 136462 cells, limit 32%
   core_clk   SS     registers  28651     334.3     345.8     363.3    29.0    30.0  meets
   core_clk   FF     registers  28651     213.3     222.2     247.1    33.7    30.0  over
   equivalence: PASS  (ECO synthesis against the changed RTL)
   equivalence: PASS  (ECO layout against the ECO synthesis, register by register)
   scan_shift: 16 passed, 0 failed                       (ECO, 28,759 flops)

Register skew at FF has no target in the specification; the target's own
skew test reads the SS line alone, which meets 30 ps.

The sign-off command, kalymnos_sou
----------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  bench        16 of 16 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  power        4 of 4 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1166 s
   PASS  parasitics   3 of 3 items passed, 1181 s
   PASS  electrical   13 of 13 items passed, 1181 s
   PASS  slack        39 of 39 items passed, 1185 s
   PASS  corners      11 of 11 items passed, 1185 s
   PASS  macros       15 of 15 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  gatesim      24 of 24 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 2446 s
   PASS  drc          3 of 3 items passed, 3454 s
   PASS  mutants      2 of 2 items passed, 3609 s
   PASS  exceptions   3 of 3 items passed, 7479 s
   PASS  clocks       16 of 16 items passed, 7479 s
   PASS  constrained  19 of 19 items passed, 7480 s
   PASS  sdc          21 of 21 items passed, 7482 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   rebuilt, frozen, antenna, levels, faults
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92760 die_area_um2=1.1455e+05
            core_area_um2=1.1156e+05 cell_area_um2=21437 wire_length_um=2.0093e+06 power_mw=120.53
            period_ns=1.111 setup_slack_ns=0.055816 hold_slack_ns=0.004782 timed_endpoints=1.2724e+05
            exceptions=16 excepted_endpoints=333 max_delays_ns=15.822
   SIGNOFF PASS kalymnos_sou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals rel-8's, and the ``record`` check compares its 17 items
with ``runs/signoff.csv``. The notes of the checks are those of rel-8
(``runs/signoff_whole_aee2b8f.rst``), among them: 49 of 91,678 ``rtl``
compare points, the bits of ``region_product_q``, rest on random cycles; the
rule deck ran on 233 of the die's 1,161 windows; mutant survivors 20 and 29
(all) and 98, 103, 108 and 109 (control).

``signoff/pending`` still holds the row ``stall_idle_flush`` (review row L9),
a design fault of the base stepping that no check of the command judges, so
the verdict is PASS with the fault open.

The next stepping
-----------------

The ECO stage, its two-step equivalence and its scan shift passed beside
the base's sign-off, as listed above. The next stepping's sign-off command,
started by make beside the base's at about 23:52, was stopped by the kernel's
out-of-memory killer at about 23:57 (``Out of memory: Killed process ...
(python3) ... anon-rss:13137012kB``), with the base's sign-off, the ECO
equivalence job and the ECO scan shift beside it; its log had reached the
``crossings`` check. This is the second time (rel-8 too), so ``make
signoff`` now starts the next stepping's sign-off after the base's has ended
(commit 54df082).

The same command, ``signoff run signoff/kalymnos_sou_eco.toml -j 4
--record``, was then started by hand at 00:48 in the same clone, on the same
build, while the base's sign-off ran its timing audits.

It ended at 03:11 after 8,008 s:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  design       14 of 14 items passed, 262 s
   PASS  crossings    7 of 7 items passed, 337 s
   PASS  frozen       7 of 7 items passed, 480 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  lvs          7 of 7 items passed, 668 s
   PASS  bench        16 of 16 items passed, 865 s
   PASS  coverage     3 of 3 items passed, 986 s
   PASS  parasitics   3 of 3 items passed, 1251 s
   PASS  electrical   13 of 13 items passed, 1251 s
   PASS  slack        39 of 39 items passed, 1256 s
   PASS  corners      11 of 11 items passed, 1256 s
   PASS  macros       15 of 15 items passed, 1412 s
   PASS  power        4 of 4 items passed, 1613 s
   PASS  rtl          7 of 7 items passed, 2175 s
   PASS  gatesim      24 of 24 items passed, 2998 s
   PASS  ir           2 of 2 items passed, 3143 s
   PASS  routing      6 of 6 items passed, 4609 s
   PASS  drc          3 of 3 items passed, 7011 s
   PASS  mutants      2 of 2 items passed, 7510 s
   PASS  exceptions   3 of 3 items passed, 8001 s
   PASS  clocks       16 of 16 items passed, 8002 s
   PASS  constrained  19 of 19 items passed, 8003 s
   PASS  sdc          21 of 21 items passed, 8008 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   N/A   rebuilt, antenna, levels, faults
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92009 die_area_um2=1.1455e+05
            core_area_um2=1.1156e+05 cell_area_um2=21452 wire_length_um=2.0126e+06 power_mw=120.51
            period_ns=1.111 setup_slack_ns=0.026481 hold_slack_ns=0.004782 timed_endpoints=1.2714e+05
            exceptions=16 excepted_endpoints=333 max_delays_ns=15.822 eco_instances=218
   SIGNOFF PASS kalymnos_sou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**The next stepping is signed off: SIGNOFF PASS for kalymnos_sou_eco**, on
the ECO layout eco-10: setup +26.5 ps at SS and hold +4.8 ps at FF by the
sign-off's own timing, ``eco_instances`` 218 of at most 300, ``[frozen]``
passing against the base's routed DEF. Its 16 figures are the rows
``kalymnos_sou_eco`` of ``runs/signoff.csv``, written by this run (the
record check is N/A in a run that writes the record; the next whole run
compares with them).

This ECO sign-off was not part of one ``make signoff`` call: make's own ECO
sign-off was stopped as said above, and the same command ran by hand on the
same build of the same clone. ``make signoff`` at 54df082 and later runs the
two sign-offs one after the other, and has not been run whole in that form.
