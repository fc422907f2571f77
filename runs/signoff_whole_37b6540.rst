Whole sign-off of commit 37b6540 (run rel-10)
=============================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 37b6540 (the review row L9 fix, merged in 42cef99, with its trace
record) from 04:59 UTC on 2026-12-22. Its ``build/`` held only what the same
clone's first start had built eight minutes before: that start, with
``SIGNOFF_ARGS="--record --release"``, rebuilt the base layout and then
stopped at the sign-off command's first line, ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
The base layout of both starts is the same one: its ``6_final.def`` has the
sha256 ``37a61c87...`` of the main checkout's, on which the three further
rule-check draws ran (``runs/drc_seeds_closing.rst``).

**The base stepping is signed off: SIGNOFF PASS for kalymnos_sou**, 28
checks passed, with setup +32.1 ps at SS and hold +4.5 ps at FF by the
sign-off's timing. The run wrote its 15 figures to ``runs/signoff.csv``
(``record`` N/A, "15 figures were written to runs/signoff.csv, not
compared"); the file is committed with this record.

The ECO stage of the same run stopped at its limit (1,601 cells added or
moved, from an earlier state of the patch script), so make ran no sign-off
of the next stepping; that level's run is recorded below once made.

The project's checks
--------------------

From the same run's log::

   scan_shift: 16 passed, 0 failed                       (base, 28,787 flops)
   four_state: PASS   (smoke, core_reset, fabric_reset; 0 unknown)
   PASS utilization: 46.8% of 96704 um2, target 46% +- 2.0 points
   vt_share: PASS SLVT 5.70% of 140073 cells, limit 32%
   core_clk   SS     registers  28655     339.6     350.0     365.8    26.2    30.0  meets
   core_clk   FF     registers  28655     217.6     226.4     241.4    23.8    30.0  meets
   hclk       SS     registers    134     150.6     151.5     152.7     2.1    30.0  meets
   hclk       FF     registers    134      95.7      96.9      98.3     2.5    30.0  meets

Register skew of ``core_clk`` is 26.2 ps at SS and 23.8 ps at FF (the flow's
extraction); the sign-off's clocks check reads 27.5 ps.

The sign-off command, kalymnos_sou
----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 78 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  crossings    7 of 7 items passed, 203 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  bench        16 of 16 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  macros       15 of 15 items passed, 984 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  electrical   13 of 13 items passed, 1410 s
   PASS  slack        39 of 39 items passed, 1415 s
   PASS  corners      11 of 11 items passed, 1415 s
   PASS  power        4 of 4 items passed, 1449 s
   PASS  gatesim      24 of 24 items passed, 1750 s
   PASS  rtl          7 of 7 items passed, 2073 s
   PASS  ir           2 of 2 items passed, 2242 s
   PASS  routing      6 of 6 items passed, 3274 s
   PASS  drc          3 of 3 items passed, 4053 s
   PASS  mutants      2 of 2 items passed, 4226 s
   PASS  exceptions   3 of 3 items passed, 8714 s
   PASS  clocks       16 of 16 items passed, 8716 s
   PASS  constrained  19 of 19 items passed, 8716 s
   PASS  sdc          21 of 21 items passed, 8718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Notes that the run printed, in part::

   PASS  rtl          7 of 7 items passed, 2073 s
           note: not a full proof: 55 of 91690 compare points rest on 20000 random cycles (u_commit.g_stream[0].u_loop.region_product_q[11], u_commit.g_stream[0].u_loop.region_product_q[12], u_commit.g_stream[0].u_loop.region_product_q[14] and 52 more)
   PASS  drc          3 of 3 items passed, 4053 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 167990 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4226 s
           note: survivor 20 (all): rtl/sou_retire_scheduler.sv:224: u_commit.u_scheduler.flush_a_q[1] stuck at 0 in 'if (read_displace) begin' ...
           note: survivor 29 (all): rtl/sou_retire_scheduler.sv:232: bit 1 of a constant inverted in 'if (issue_enable & (save_read_valid | first_found)) begin' ...
   figures: bench_cycles=2552 bench_bytes_per_kcycle=64000 synth_cells=94085 die_area_um2=1.1455e+05 core_area_um2=1.1156e+05 cell_area_um2=21644 wire_length_um=2.0558e+06 power_mw=120.64 period_ns=1.111 setup_slack_ns=0.032139 hold_slack_ns=0.00446 timed_endpoints=1.2726e+05 exceptions=16 excepted_endpoints=333 max_delays_ns=15.822
   SIGNOFF PASS kalymnos_sou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of its report (``build/signoff/kalymnos_sou/report.json``): coverage
99.57% of lines and 97.67% of branches, mutants 93.3% (28 of 30) and 80%
in control (16 of 20), static IR drop 1.65%, clock skew 27.5 ps, port skew
14.3 ps, clock slew 25.4 ps, 140,073 placed cells, 21,644 um2 of cell area.

The rtl check's 55 compare points on random cycles are bits of
``region_product_q`` of the commit loops, the product of the stride and the
context number (``cfg_stride[31:6] * context_q``); rel-9 left 49 bits of the
same registers to random cycles. The run does not say why the check did not
prove them; a multiplier's product bits are a usual limit of such proofs,
which is a reading and was not checked. ``make equivalence`` proves the
synthesized netlist against the RTL in full. The surviving mutants, 20 and
29 of the whole set and 98, 103, 108 and 109 in control, are those listed
in ``doc/verification.rst`` (Coverage and mutants) for rel-9.

Release
-------

``signoff run --release`` compares the figures with ``runs/signoff.csv`` and
refuses ``--record`` in the same run, so a release run needs a whole run of
its own after the record is committed: about two hours a level. It was not
run in this session.
