Whole sign-off of the mended base (runs rel-14 and rel-15)
==========================================================

The register handshake mend (commit 326eebe, review rows L3 and L10) changes
the RTL, so the base was laid out again: run flow-15, whose ``6_final.def``
has the sha256 ``4fcb65fb...`` in the main checkout and in each clean clone
below, built by ``make finish`` at 8 threads.

rel-14: ``signoff run signoff/kalymnos_sou.toml -j 8 --record`` on a clean
clone of commit 167cf91, after ``make finish`` in the same clone, from 12:06
UTC on 2026-12-23. **SIGNOFF FAIL**: 27 checks passed, and ``exceptions``
failed on one bound that matched no path, ``set_max_delay 2211 -from
[get_ports hresetn] -to [get_clocks core_clk]``. Since the mend, the core
end of the handshake learns of a reset decision through ``u_clear_to_core``,
whose input is the fabric end's ``clear_request`` register, so the fabric
reset no longer enters the core domain. Commit a14350b takes the bound out.

rel-15: the same command on a clean clone of a14350b, after ``make finish``
there (DEF sha256 ``4fcb65fb...`` again), from 13:53 UTC. **SIGNOFF PASS
for kalymnos_sou**: 28 checks pass, setup +30.3 ps at SS and hold +5.3 ps at
FF by the sign-off's timing, 15 exceptions. The run wrote its 15 figures to
``runs/signoff.csv`` in place of rel-10's (``record`` N/A); the file is
committed with this record.

rel-15, the sign-off command
----------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 30 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 774 s
   PASS  macros       15 of 15 items passed, 774 s
   PASS  electrical   13 of 13 items passed, 774 s
   PASS  slack        39 of 39 items passed, 776 s
   PASS  corners      11 of 11 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  power        4 of 4 items passed, 1030 s
   PASS  rtl          7 of 7 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  routing      6 of 6 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 2365 s
   PASS  exceptions   3 of 3 items passed, 6122 s
   PASS  constrained  19 of 19 items passed, 6122 s
   PASS  clocks       16 of 16 items passed, 6122 s
   PASS  sdc          21 of 21 items passed, 6128 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92762 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21496 wire_length_um=2.0606e+06 power_mw=120.44 period_ns=1.111 setup_slack_ns=0.030327 hold_slack_ns=0.005337 timed_endpoints=1.2727e+05 exceptions=15 excepted_endpoints=336 max_delays_ns=13.611
   SIGNOFF PASS kalymnos_sou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Apart from the ``exceptions`` check (15 bounds, each matching paths) and
the figures ``exceptions`` (15 for 16) and ``max_delays_ns`` (13.611 for
15.822) that follow from it, its verdicts and figures equal rel-14's.

rel-14, the sign-off command
----------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 61 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 694 s
   PASS  electrical   13 of 13 items passed, 694 s
   PASS  slack        39 of 39 items passed, 696 s
   PASS  corners      11 of 11 items passed, 696 s
   PASS  macros       15 of 15 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 923 s
   PASS  power        4 of 4 items passed, 1088 s
   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  routing      6 of 6 items passed, 2296 s
   PASS  drc          3 of 3 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 2413 s
   FAIL  exceptions   2 of 3 items passed, 6056 s
           fail paths: 1 of 16 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:59
   PASS  constrained  19 of 19 items passed, 6057 s
   PASS  clocks       16 of 16 items passed, 6057 s
   PASS  sdc          21 of 21 items passed, 6059 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=92762 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21496 wire_length_um=2.0606e+06 power_mw=120.44 period_ns=1.111 setup_slack_ns=0.030327 hold_slack_ns=0.005337 timed_endpoints=1.2727e+05 exceptions=16 excepted_endpoints=336 max_delays_ns=15.822
   SIGNOFF FAIL kalymnos_sou (not signed off): 27 passed; failed: exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: coverage 99.571% of lines (1,626 of 1,633) and 97.814% of
branches (716 of 732); mutants 93.333% (28 of 30 caught, 2 proved
equivalent, 3 set aside) and 80% of the control mutants (16 of 20); static
IR drop 1.6493% on VDD (11.5 mV at ``u_tables.u_counter_table.u_macro``) and
1.5993% on VSS; the rtl check leaves 63 of 91,699 compare points (bits of
``region_product_q``) on 20,000 random cycles; drc ran on 233 of the die's
1,161 windows.

The project's checks of flow-15
-------------------------------

Run in the main checkout at commit 167cf91 on the same layout (DEF
``4fcb65fb...``)::

   scan_shift: 16 chains, 1975 shifts at 10 ns
   scan_shift: chain 15 hclk     length  137 PASS (1839 bits at scan_out)
   scan_shift: 16 passed, 0 failed
   four_state: PASS   (smoke 2,552, core_reset 33,418, fabric_reset 3,535 core cycles; 0 unknown)
   PASS utilization: 46.8% of 96704 um2, target 46% +- 2.0 points
   PASS scan_chains: 16 chains hold 28790 of 28790 scan flops, lengths 1910 (or 1911) and 137
   vt_share: PASS SLVT 4.55% of 137019 cells, limit 32%
   core_clk   SS     registers  28655     349.3     360.7     375.3    26.0    30.0  meets
   core_clk   FF     registers  28655     221.0     232.8     252.1    31.1    30.0  over
   hclk       SS     registers    137     138.2     139.6     142.0     3.8    30.0  meets
   hclk       FF     registers    137      89.9      90.5      93.2     3.4    30.0  meets

Register skew of ``core_clk`` at SS is 26.0 ps (the target's corner); at FF
it is 31.1 ps. The flow's own final report reads setup +21.3 ps at SS and
hold +5.5 ps at FF.
