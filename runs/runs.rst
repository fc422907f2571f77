Layout runs
===========

Each row is one run of the layout stages after placement. Slack is in ps at
the worst corner (setup at SS, hold at SS or FF), overflow is the global
router's count of overflowing tracks, and DRC is the router's marker count.
Cells count standard cells without taps and fillers, and area is the design
area with macros and taps. A dash marks a figure that the run did not reach.
Runs cts-1 to grt-4 used the development placement, the 117,135-cell netlist
at a window depth of 256, which was placed before the depth was set to 192.
Runs flow-1 to flow-3 use the 90,320-cell netlist at depth 192, runs
flow-4 to flow-7 the 92,449-cell netlist of the same depth, and runs from
flow-8 to flow-11 on the 92,564-cell netlist with the reset selection cell,
and from flow-12 on the 92,778-cell netlist of the stall flush fix, the arbiter's head bank and
the address arrays numbered from 0. Flow-12 is the flow of the whole sign-off
run on a clean clone of 232e65a. Flow-13 reused its synthesis, floorplan, grid
and placement and ran the rest of commit c07e332.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 14 8 9 8 9 7 9 9

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - cts-1
     - 2026-12-20
     - before 907f103
     - tree, hold repair stopped
     - -6.5
     - -
     - -74.6
     - -
     - -
     - -
     - -
   * - cts-2
     - 2026-12-20
     - 907f103
     - 4_cts
     - +30.6
     - 0
     - +5.0
     - -
     - -
     - 166,778
     - 51,537
   * - grt-1
     - 2026-12-20
     - 907f103
     - global route, stopped
     - -
     - -
     - -
     - 122,503
     - -
     - 166,778
     - 51,537
   * - grt-2
     - 2026-12-20
     - 907f103
     - global route
     - -1,318.8
     - -
     - -30.2
     - 27,690
     - -
     - 166,778
     - 51,537
   * - grt-3
     - 2026-12-20
     - 907f103
     - global route
     - -713.7
     - -
     - -101.1
     - 2,574
     - -
     - 166,778
     - 51,537
   * - grt-4
     - 2026-12-20
     - 907f103
     - global route
     - -537.7
     - -
     - -131.3
     - -
     - -
     - 166,778
     - 51,537
   * - flow-1
     - 2026-12-20
     - 45fbcb5
     - 6_final, GDS
     - +17.4
     - 0
     - +2.9
     - 1,567
     - 0
     - 130,441
     - 46,597
   * - flow-2
     - 2026-12-20
     - 13ea9c6
     - 6_final, GDS
     - +34.1
     - 0
     - +4.0
     - 165
     - 0
     - 130,788
     - 46,612
   * - flow-3
     - 2026-12-20
     - 226929b
     - 6_final, GDS
     - +14.6
     - 0
     - +4.8
     - 128
     - 0
     - 131,066
     - 46,645
   * - flow-4
     - 2026-12-20
     - 5039dff
     - global route, stopped
     - -
     - -
     - -
     - 2,476
     - -
     - -
     - 46,737
   * - flow-5
     - 2026-12-20
     - 77950a4
     - 6_final, GDS
     - +29.8
     - 0
     - +5.8
     - 30
     - 0
     - 136,495
     - 47,393
   * - flow-6
     - 2026-12-20
     - 5640712
     - 6_final, GDS
     - +43.3
     - 0
     - +11.3
     - 36
     - 0
     - 142,808
     - 47,836
   * - flow-7
     - 2026-12-20
     - 7a1dbb3
     - 6_final, GDS
     - +10.8
     - 0
     - +6.0
     - 25
     - 0
     - 136,443
     - 47,397
   * - flow-8
     - 2026-12-20
     - 482d58d
     - 6_final, GDS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - flow-9
     - 2026-12-20
     - before 200e40c
     - 6_final, GDS
     - +46.8
     - 0
     - +6.3
     - -
     - -
     - -
     - -
   * - flow-10
     - 2026-12-20
     - 200e40c
     - 6_final, GDS
     - +46.4
     - 0
     - +5.1
     - 1
     - 0
     - 139,505
     - 47,549
   * - flow-11
     - 2026-12-21
     - 3e4438b
     - 6_final, GDS (flow-10's route, clock gate stage)
     - +46.4
     - 0
     - +5.1
     - 1
     - 0
     - 139,505
     - 47,549
   * - flow-12
     - 2026-12-21
     - 232e65a
     - 6_final, GDS
     - +29.1
     - 0
     - +5.6
     - 28
     - 0
     - 136,423
     - 47,389
   * - flow-13
     - 2026-12-21
     - c07e332
     - 6_final, GDS
     - +48.3
     - 0
     - +5.4
     - 28
     - 0
     - 136,462
     - 47,396
   * - eco-1
     - 2026-12-21
     - f28d32e
     - ECO on the base of 232e65a, GDS, router not clean
     - -701.1
     - -232,447
     - +5.6
     - 171
     - 68
     - 136,690
     - 47,405
   * - eco-2
     - 2026-12-21
     - 624b9fc
     - ECO on flow-13, repair stopped at 1,856 added cells
     - -194.2
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-3
     - 2026-12-21
     - before 3ef6f9b
     - ECO on flow-13, hold repair stopped at 1,659 buffers
     - +0.2
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-4
     - 2026-12-21
     - 3ef6f9b
     - ECO on flow-13 with sweep, GDS
     - +7.3
     - 0
     - +5.4
     - -
     - 0
     - -
     - -
   * - eco-5
     - 2026-12-21
     - 3ef6f9b
     - ECO on flow-13 without sweep, GDS
     - +2.8
     - 0
     - +5.4
     - -
     - 0
     - -
     - -
   * - eco-6
     - 2026-12-21
     - c31ced3
     - ECO on flow-13, GDS
     - +12.4
     - 0
     - +5.4
     - -
     - 0
     - 136,629
     - 47,409
   * - rel-8
     - 2026-12-21
     - aee2b8f
     - whole make signoff of flow-13's layout; base 28 of 29 checks, record written
     - +55.8
     - 0
     - +4.8
     - -
     - 0
     - 136,462
     - 47,396
   * - rel-9
     - 2026-12-21
     - 76a527c
     - whole make signoff; base SIGNOFF PASS, ECO layout eco-10
     - +55.8
     - 0
     - +4.8
     - -
     - 0
     - 136,462
     - 47,396
   * - eco-7
     - 2026-12-21
     - aee2b8f
     - ECO of the whole run rel-8, GDS; flags on gated leaves
     - +13.5
     - 0
     - +5.4
     - -
     - 0
     - 136,631
     - 47,410
   * - eco-8
     - 2026-12-21
     - before 76a527c
     - ECO, flags on ungated leaves, GDS
     - +13.0
     - 0
     - +5.4
     - -
     - 0
     - -
     - -
   * - eco-9
     - 2026-12-21
     - before 76a527c
     - ECO, ties at constant endpoints, GDS
     - +13.8
     - 0
     - +5.4
     - -
     - 0
     - -
     - -
   * - eco-10
     - 2026-12-21
     - 76a527c
     - ECO without rewiring, GDS (the ECO layout)
     - +13.3
     - 0
     - +5.4
     - -
     - 0
     - 136,646
     - 47,411
   * - flow-14
     - 2026-12-22
     - 42cef99
     - 6_final, GDS (base with the L9 fix; rebuilt byte for byte on later commits, DEF sha256 37a61c87...)
     - +21.7
     - 0
     - +5.8
     - -
     - 0
     - 140,073
     - 47,603
   * - rel-10
     - 2026-12-22
     - 37b6540
     - whole make signoff --record; base SIGNOFF PASS, ECO stage stopped at its limit
     - +32.1
     - 0
     - +4.5
     - -
     - 0
     - 140,073
     - 47,603
   * - eco-15
     - 2026-12-22
     - 91d7b9f
     - ECO on flow-14, GDS; sign-off slack -18.7 ps and 3 slew misses
     - -35.6
     - -2,374
     - +3.9
     - -
     - 0
     - 140,333
     - 47,637
   * - eco-16
     - 2026-12-22
     - e5a78ce
     - ECO on flow-14, new cells at their nets' medians, GDS (DEF sha256 e601d728...)
     - +10.6
     - 0
     - +5.7
     - -
     - 0
     - 140,332
     - 47,636
   * - rel-11
     - 2026-12-22
     - 10430fa
     - signoff --release of the base (flow-14 layout): SIGNOFF PASS
     - +32.1
     - 0
     - +4.5
     - -
     - 0
     - 140,073
     - 47,603
   * - rel-12
     - 2026-12-22
     - b6293e7
     - whole signoff --record of the next stepping (eco-16 layout): SIGNOFF PASS
     - +18.3
     - 0
     - +4.5
     - -
     - 0
     - 140,332
     - 47,636
   * - flow-15
     - 2026-12-23
     - 167cf91
     - 6_final, GDS (base with the register handshake mend; DEF sha256 4fcb65fb..., rebuilt byte for byte on a clean clone)
     - +21.3
     - 0
     - +5.5
     - -
     - 0
     - 137,019
     - 47,455
   * - rel-14
     - 2026-12-23
     - 167cf91
     - whole signoff --record of the base (flow-15): 27 checks pass, exceptions fails (a bound that matches no path)
     - +30.3
     - 0
     - +5.3
     - -
     - 0
     - 137,019
     - 47,455
   * - rel-15
     - 2026-12-23
     - a14350b
     - whole signoff --record of the base (flow-15): SIGNOFF PASS, 28 checks
     - +30.3
     - 0
     - +5.3
     - -
     - 0
     - 137,019
     - 47,455
   * - eco-17
     - 2026-12-23
     - 167cf91
     - ECO on flow-15: patch of 1,470 instances, stopped at the limit (1,571 added or moved)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-18
     - 2026-12-23
     - d5ef078
     - ECO on flow-15, points in rounds, GDS; 247 added or moved, 17 pins over a limit
     - -42.0
     - -2,236
     - +5.5
     - -
     - 0
     - 137,248
     - 47,484
   * - eco-19
     - 2026-12-23
     - dc8590c
     - ECO on flow-15, output net weighted in placement, GDS (DEF sha256 04274f13...); 262 added or moved
     - -27.4
     - -2,147
     - +5.5
     - -
     - 0
     - 137,249
     - 47,485
   * - eco-20
     - 2026-12-23
     - dc8590c + work tree
     - ECO on flow-15, point gates as NOR2 and NAND2 (not kept); 283 added or moved
     - -32.4
     - -2,425
     - +5.5
     - -
     - 0
     - 137,252
     - 47,486
   * - eco-21
     - 2026-12-23
     - after 3f220a1
     - ECO on flow-15, no stitch behind a flop whose chain link is shared with logic; stopped on 1 routing marker
     - -29.8
     - -2,995
     - +5.5
     - -
     - 1
     - 137,248
     - 47,485
   * - eco-22
     - 2026-12-23
     - before 8063162
     - ECO on flow-15, the nets named by a routing round's markers routed again (DEF sha256 885e15a5...)
     - -29.1
     - -2,956
     - +5.5
     - -
     - 0
     - 137,248
     - 47,485
   * - eco-23
     - 2026-12-23
     - 8063162
     - ECO on flow-15, new cells read the nearest copy of a base net on its repeater tree (DEF sha256 7297d8d1...)
     - +15.9
     - 0
     - +5.5
     - -
     - 0
     - 137,250
     - 47,485
   * - rel-16
     - 2026-12-23
     - f5ade2b
     - whole signoff --record of the next stepping (eco-23): SIGNOFF PASS, 29 checks
     - +25.1
     - 0
     - +5.3
     - -
     - 0
     - 137,250
     - 47,485

Records: ``cts_sram_clock.rst`` (cts-1, cts-2), ``global_route_layers.rst``
(grt-1 to grt-4), ``route_first_real.rst`` (flow-1), ``signoff_first_layout.rst`` (sign-off
of flow-1, and flow-3), ``clock_skew_build.rst`` (flow-2) and ``channel_width.rst``
(flow-4, flow-5), ``signoff_channel_layout.rst`` (sign-off of flow-5, and flow-6)
and ``flow7_scan_enable_hold.rst`` (flow-7 and its sign-off), and
``clock_skew_trim.rst`` (flow-8 to flow-10), ``signoff_whole_flow10.rst``
(the first, stopped sign-off of flow-10) and ``signoff_whole_flow10_second.rst``
(the second, which reported every check), and ``drc_probe.rst`` (the rule
check of flow-10's west strip, whose 125 markers lie on the checker's tile
edges), and ``clock_skew_closing.rst`` (flow-12, flow-13), and ``handoff_views.rst``
(the hand-off views and reports of the closing base layout), ``signoff_flow13.rst`` (the whole sign-off of flow-13, stopped by the machine's memory limit) and ``drc_seeds_flow13.rst`` (the rule check of flow-13 on further draws). ``eco_stage.rst`` records eco-1, the first run of the ECO stage, whose
base (the closing run of 232e65a) has 136,423 cells, +29.1 ps of setup and
+5.6 ps of hold. The same record gives eco-2 to eco-6, the
rectified patch on flow-13 (section "Rectification at the kept head-size
bits"): their slack is the stage's own, setup at SS and hold at FF on the
stage's extraction, and their overflow was not written down (eco-6 left 5
congestion markers after global routing of the patch, against the capacity
kept in hand, and none after detailed routing). Runs eco-7 to eco-10 are in the same record (sections "The
stage of a clean checkout" and "A register-by-register proof of eco-7"):
eco-7 is the stage of the whole run rel-8, and eco-10 the ECO layout.

Rows rel-8 and rel-9 give the sign-off command's own slack (setup at SS,
hold at FF) of the base layout. Whole runs of ``make signoff`` on clean
clones: rel-7 (commit 1ca6f60,
stopped by the machine's restart before its timing audits reported; its
flow gave flow-13's files byte for byte), rel-8 (commit aee2b8f,
``signoff_whole_aee2b8f.rst``: the base passed every check but the record,
which it wrote) and rel-9 (commit 76a527c, ``signoff_whole_76a527c.rst``).

Runs eco-11 to eco-16 are in ``eco_stage.rst`` (sections "The ECO on the
base with the L9 fix" and "Placement at the median of the nets' boxes"):
their slack is the stage's own. Rows rel-10 and rel-11 give the sign-off
command's own slack: rel-10 is the whole run of 37b6540
(``signoff_whole_37b6540.rst``), rel-11 the release run of the base
(``signoff_release_base_10430fa.rst``); the sign-off of eco-16 is run
rel-12 (``signoff_whole_eco16.rst``). Cells of flow-14 and later count the
DEF's components without taps, fillers, decap cells and macros.

Flow-15 is the base of the register handshake mend (review rows L3 and L10),
on the 92,780-cell netlist; rel-14 is its whole sign-off and rel-15 the one
after the bound that matched no path was taken out of the constraints (both
in ``signoff_whole_a14350b.rst``, with the project's checks of flow-15).
Runs eco-17 to eco-23 are in ``eco_stage.rst`` (section "The ECO on the
mended base"); their slack is the stage's own. rel-16 is the whole sign-off of eco-23
(``signoff_whole_eco23.rst``), with the sign-off command's own slack.
