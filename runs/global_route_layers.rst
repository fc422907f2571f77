Global route layer adjustments on the development placement
===========================================================

Runs ``grt-1`` to ``grt-4`` routed the clock tree stage of ``cts-2`` globally
with ``flow/route.tcl`` (or the same commands in a trial session) and stopped
after the first global route, to choose the capacity that each layer keeps
in hand for detailed routing. The placement stage's own estimate, with no
adjustment and before the tree and its 31,000 repair and hold buffers, had
overflowed on 225 tracks.

Cause
-----

The first setting kept a third of M2 to M4 and a quarter of M6 in hand, as is
usual on this kit. The router started with 455,971 overflowing tracks and was
stopped at 122,503 after 13 rounds. Even with almost nothing kept in hand the
route overflows, and M6 holds nearly all of it:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total
    M4      2667836    895585   33.57%     1 / 0 /  125
    M6      2208999    976681   44.21%     2 / 0 / 3385
    Tightest area (112.9, 109.4) (115.1, 111.7) um: 147% of what detailed routing can fill

Over the bank array M2 and M4 are taken by the macros, so M6 is the only
horizontal layer that crosses it, and it also carries the 5.4 um power straps.
The tightest spot is the east side of channel A, where the pins of two banks
per row face an 18 um channel. The detours then reach the clock: the gated
leaf nets of the read path and of the window write stage in and near the
channels ended up to 170 ps later than on the placement estimate.

Results
-------

======  ====================================  =========  =========  ==================
Run     Adjustment (M2, M3, M4, M5, M6, M7)   Overflow   WNS (ps)   Register latency
                                                                    at SS (ps)
======  ====================================  =========  =========  ==================
grt-1   0.45 0.30 0.30 0.20 0.25 0.15         122,503    stopped    -
grt-2   0.25 0.15 0.15 0.10 0.15 0.10         27,690     -1,318.8   -
grt-3   0.10 0.05 0.05 0.05 0.05 0.05         2,574      -713.7     397.1 to 603.1
grt-4   as grt-3, clock trunks on M5 to M7    -          -537.7     381.7 to 578.2
======  ====================================  =========  =========  ==================

Keeping the clock trunks on M5 to M7 (``grt-4``) changed little, because the
late registers hang on leaf nets, which the clock layer range does not cover.
``repair_clock_tree`` on the global routes of ``grt-4`` made the skew worse
(224.7 to 231.1 ps) and was not kept.

Fix
---

None in the routing stage: no adjustment removes the overflow, and detailed
routing was not started on this placement. The committed default (0.25 on M2,
0.15 on M3, M4 and M6, 0.10 on M5 and M7) is that of ``grt-2``, to be judged
again on the placement of the 192-deep netlist. The array needs more
horizontal room on M6 or wider channels, which belongs to the floorplan and
grid stages.
