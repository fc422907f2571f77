Second whole sign-off of flow-10
================================

``make signoff SIGNOFF_JOBS=8`` was started at 04:46 on a clean clone of
commit 2663df1, with an empty ``build/``. It rebuilt the netlist and the
layout, whose final DEF equals that of run ``flow-10`` byte for byte, ran
the project's own checks of the routed design and then ``signoff run
signoff/kalymnos_sou.toml -j 8``, which ran without a stop. This is the
first run that gives a verdict on every check for one layout. The first
whole run of ``flow-10`` (``runs/signoff_whole_flow10.rst``) was stopped
before five checks had reported.

Time-out of the timing audit
----------------------------

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read an
audit session of each mode at SS, which searches the paths from each of the
3,840 ports in turn, once before the path exceptions are applied and once
after. In the ``--only`` run of the first record it had covered 1,614 ports
in 41 minutes, about 1.5 s a port, so the audit needs three hours or more,
past the three hours that ``patience = 3`` gives one tool session. Commit
2663df1 raised ``patience`` in ``signoff/kalymnos_sou.toml`` to 6. In this
run the audits started about 50 minutes after the sign-off command, once
cores were free, and took about 2 s a port over both passes, 4 hours 20
minutes in all.

Own checks of the routed design
-------------------------------

::

   scan_shift: 16 chains, 1974 shifts at 10 ns
   scan_shift: 16 passed, 0 failed
   four_state: PASS   (three runs, 0 unknown samples on the control outputs)
   PASS utilization: 46.7% of 96704 um2, target 46% +- 2.0 points
   vt_share: PASS SLVT 6.68% of 139505 cells, limit 32%
   core_clk   SS     registers  28647     351.3     363.3     382.0    30.7    30.0  over
   core_clk   FF     registers  28647     217.9     230.3     243.7    25.8    30.0  meets
   clock skew: over the target (listed in signoff/pending)

The register skew at SS stays open in ``signoff/pending``
(``runs/clock_skew_trim.rst``, which also gives a probe of a post-route fix).

Sign-off command
----------------

The lines as printed, in the order in which the checks ended. The mutant
survivors' notes are left out here; ``doc/verification.rst`` lists them with
their reasons::

   signoff 1.6d: kalymnos_sou (block, asap7); logs in /var/cache/kalymnos/rel4build/signoff/kalymnos_sou
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 213 s
           note: constant outputs that are listed: 53
           note: unread inputs that are listed: 29
   PASS  design       14 of 14 items passed, 219 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  grid         7 of 7 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 465 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    7 of 7 items passed, 528 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 728 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  gatesim      24 of 24 items passed, 2169 s
   PASS  macros       15 of 15 items passed, 2173 s
   PASS  power        4 of 4 items passed, 2216 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram7_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 2263 s
   PASS  electrical   13 of 13 items passed, 2263 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 2274 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        39 of 39 items passed, 2275 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 2330 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 3207 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 3630 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 44 of 91594 compare points rest on 20000 random cycles (u_commit.g_stream[0].u_loop.region_product_q[13], u_commit.g_stream[0].u_loop.region_product_q[14], u_commit.g_stream[0].u_loop.region_product_q[15] and 41 more)
   PASS  routing      6 of 6 items passed, 5649 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 6329 s
           note: all: set aside by rule, without proof, and redrawn: 15, 16, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 6352 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 166563 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 18467 s
   PASS  constrained  19 of 19 items passed, 18470 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 18470 s
   PASS  sdc          21 of 21 items passed, 18486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kalymnos_sou: run once with --record, and commit it
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92546 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21590 wire_length_um=2.0421e+06 power_mw=120.24 period_ns=1.111 setup_slack_ns=0.057451 hold_slack_ns=0.004187 timed_endpoints=1.2723e+05 exceptions=16 excepted_endpoints=333 max_delays_ns=15.822
   SIGNOFF FAIL kalymnos_sou (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command took 18,486 s (5 hours 8 minutes), and ``make signoff`` 5 hours 20
minutes in all. Worst slack by the run's timing files
(``timing/MODE/CORNER/sta.tsv``) is as in the first run: setup +57.5 ps at SS
in the functional mode (``region_product_q[30]`` of stream 2's commit loop)
and hold +4.2 ps at FF (a scan input of the window flags), in both modes.

Result
------

Every check that judged the design passed: 28 checks, among them
``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``goals``, which
had not reported on ``flow-10`` before. The verdict is SIGNOFF FAIL, for one
reason only: the ``record`` check compares the run's figures with
``runs/signoff.csv``, and the project had not written that file, which only
a run with ``--record`` writes. The check therefore could not run. It stands
in ``signoff/pending`` under ``kalymnos_sou:record``; ``make signoff
SIGNOFF_ARGS=--record`` on the next layout writes the file. The row
``whole_signoff`` of the pending list goes, since this run reported every
check.

Not covered by this run: the own ``stall_flush`` run (review row L8), which
is not part of ``make signoff`` and fails on the design as it is, and the
register skew at SS above.
