Release run of the base stepping (run rel-11)
=============================================

``signoff run signoff/kalymnos_sou.toml -j 8 --release`` ran on a clean clone
of commit 10430fa from 17:00 UTC on 2026-12-22, its ``build/`` a link to the
build of the main checkout, where ``make finish`` had just rebuilt the base
layout from the same commit on a new machine: ``6_final.def`` has the sha256
``37a61c87...`` of the layout that the whole run rel-10 signed off
(``runs/signoff_whole_37b6540.rst``). The files that the base reads (its
RTL, bench, constraints, design file, flow and sign-off configuration) are
the same in every later commit up to the one that records this run, so
the run stands for them too; the run's ``inputs`` table in its
``report.json`` gives the sha256 of each file that it read.

**SIGNOFF PASS for kalymnos_sou with --release**: 29 checks passed, among
them ``record`` (17 of 17 items: every main figure within 2% of
``runs/signoff.csv``, whose base rows rel-10 wrote). The run took 8,155 s.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 93 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  crossings    7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 689 s
   PASS  macros       15 of 15 items passed, 991 s
   PASS  gatesim      24 of 24 items passed, 1064 s
   PASS  parasitics   3 of 3 items passed, 1398 s
   PASS  electrical   13 of 13 items passed, 1399 s
   PASS  slack        39 of 39 items passed, 1403 s
   PASS  corners      11 of 11 items passed, 1403 s
   PASS  power        4 of 4 items passed, 1408 s
   PASS  rtl          7 of 7 items passed, 1750 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  routing      6 of 6 items passed, 2676 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  mutants      2 of 2 items passed, 2900 s
   PASS  exceptions   3 of 3 items passed, 8150 s
   PASS  clocks       16 of 16 items passed, 8151 s
   PASS  constrained  19 of 19 items passed, 8152 s
   PASS  sdc          21 of 21 items passed, 8155 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=94085 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21644 wire_length_um=2.0558e+06 power_mw=120.64 period_ns=1.111 setup_slack_ns=0.032139 hold_slack_ns=0.00446 timed_endpoints=1.2726e+05 exceptions=16 excepted_endpoints=333 max_delays_ns=15.822
   SIGNOFF PASS kalymnos_sou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal rel-10's: setup +32.1 ps at SS and hold +4.5 ps at FF,
coverage 99.57% of lines and 97.67% of branches, mutants 93.3% and 80% in
control, static IR drop 1.65%, clock skew 27.5 ps, port skew 14.3 ps,
140,073 placed cells. The rtl check left 55 of 91,690 compare points, bits
of ``region_product_q``, on random cycles, as rel-10 did.

While the run was in its timing audits, a dry run of ``make signoff``
(``make -n``, which still runs recipe lines that call make) started the
target's own base sign-off, which stopped at once ("another run is using
build/signoff/kalymnos_sou"), and then the next stepping's sign-off in the
main checkout beside this one. That second run was stopped after 1,759 s;
this run went on and is the one recorded here. What the stopped run showed
is in ``runs/signoff_whole_eco16.rst``.

The project's checks of ``make signoff`` (scan shift, four-state runs,
floorplan, SLVT share, clock skew) were not part of this run; on the same
layout they passed in rel-10.
