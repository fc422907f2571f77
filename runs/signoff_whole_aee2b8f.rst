Whole sign-off of commit aee2b8f (run rel-8)
============================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit aee2b8f with an empty ``build/``, from 20:57 UTC on 2026-12-21. The
base layout repeats run flow-13 (commit c07e332): the same 136,462 cells,
46.8% utilization, 4.84% SLVT, 29.0 ps of register skew at SS and +55.8 ps
of setup slack at sign-off as flow-13's runs. The run's base sign-off ended after 7,350 s with every check passed
but ``record``, which failed only because ``signoff/pending`` still held the
row ``kalymnos_sou:record`` while the run wrote the record. The record it
wrote is ``runs/signoff.csv``. The next stepping's part of the run did not
give a sign-off (section below).

The project's checks
--------------------

From ``build/signoff_run.log`` and the make output of the run:

::

   scan_shift: 16 passed, 0 failed
   four_state: PASS   (smoke, core_reset, fabric_reset; 0 unknown)
   PASS utilization: 46.8% of 96704 um2, target 46% +- 2.0 points
   PASS scan_chains: 16 chains hold 28783 of 28783 scan flops, lengths 1909 1910 ... 1910 134
   vt_share: PASS SLVT 4.84% of 136462 cells, limit 32%
   clock      corner sinks      count       min      mean       max    skew  target  verdict
   core_clk   SS     registers  28651     334.3     345.8     363.3    29.0    30.0  meets
   core_clk   FF     registers  28651     213.3     222.2     247.1    33.7    30.0  over
   hclk       SS     registers    134     143.6     144.3     151.0     7.4    30.0  meets

Register skew at FF has no target in the specification; the line says "over"
against the SS target of 30 ps.

The sign-off command (kalymnos_sou)
-----------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  macros       15 of 15 items passed, 1044 s
   PASS  rtl          7 of 7 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  electrical   13 of 13 items passed, 1219 s
   PASS  parasitics   3 of 3 items passed, 1225 s
   PASS  corners      11 of 11 items passed, 1227 s
   PASS  slack        39 of 39 items passed, 1229 s
   PASS  routing      6 of 6 items passed, 2096 s
   PASS  drc          3 of 3 items passed, 2514 s
   PASS  mutants      2 of 2 items passed, 2610 s
   PASS  exceptions   3 of 3 items passed, 7346 s
   PASS  clocks       16 of 16 items passed, 7347 s
   PASS  constrained  19 of 19 items passed, 7347 s
   PASS  sdc          21 of 21 items passed, 7350 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kalymnos_sou:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92760 die_area_um2=1.1455e+05
            core_area_um2=1.1156e+05 cell_area_um2=21437 wire_length_um=2.0093e+06 power_mw=120.53
            period_ns=1.111 setup_slack_ns=0.055816 hold_slack_ns=0.004782 timed_endpoints=1.2724e+05
            exceptions=16 excepted_endpoints=333 max_delays_ns=15.822
   SIGNOFF FAIL kalymnos_sou (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the report (``build/signoff/kalymnos_sou/report.json`` and the log):

* ``slack``: setup/func/SS +0.055816 ns, from
  ``u_commit.g_stream[3].u_loop.committed_q[6]`` to
  ``g_record[1].record_q[44]``; hold at FF +4.8 ps (the figure
  ``hold_slack_ns``).
* ``goals``: the outline goal ``die_area_um2`` reads 114,550 um2, within
  114,500 to 114,600.
* ``rtl``: "not a full proof: 49 of 91678 compare points rest on 20000
  random cycles", all of them bits of ``region_product_q`` of the four
  commit loops. These are the products of a stream's stride and region
  count, multiplier outputs that the check settled by random cycles
  alone; every other point is proved. The project's own equivalence job
  (``make equivalence``, CI) proves the placed netlist against the RTL in
  full.
* ``drc``: 0 judged markers; "the deck ran on 233 of the die's 1161 windows;
  --seed draws others"; 165,942 markers lie in 16 rules that stock blocks
  break too and are not judged (``runs/drc_seeds_flow13.rst`` gives three
  further draws of the same layout).
* ``mutants``: survivors 20 and 29 (all), 98, 103, 108 and 109 (control);
  the check passes at its bars.

The next stepping in the same run
---------------------------------

* The ECO patch started from an empty solver cache, and gave another patch
  than run eco-6 had (``runs/eco_stage.rst``, run eco-7), so the stage moved
  other base cells than the ``[frozen]`` except list of this commit names.
* The next stepping's sign-off command was stopped by the kernel's
  out-of-memory killer about 20 minutes in, after 10 of its checks had passed
  (lock, size, structure, placement, grid, bench, design, crossings; rebuilt
  and antenna N/A), while the base's sign-off, a CI run on another clone and
  the ECO equivalence job ran beside it. It wrote no verdict.
* ``make eco-layout-equivalence`` (the direct proof against the changed RTL,
  registers free) ended with exit 2 after 2,652 s: no relation between the
  registers was found.
* ``make eco-scan-shift``: 16 of 16 chains pass.

The faults that this run's ECO layout held, and the runs that mended them,
are in ``runs/eco_stage.rst`` (eco-7 to eco-10).
