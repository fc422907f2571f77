Clock tree built to half the skew target
========================================

Run ``flow-2`` repeated ``flow-1`` on the same placement of the 192-deep
netlist with two settings changed: the tree is built to 15 ps instead of 30
ps (``cts(build_skew)``), and global routing keeps less capacity in hand on M6.

Cause
-----

Built to 30 ps, the tree builder reported 24.9 ps, but the timer, which reads
the trunks by the layers they will be routed on, put the ungated leaves up to
25 ps later than the gated ones:

::

    [INFO CTS-0901]  Latency 338.1 - 363.0 ps, skew 24.9 ps
    core_clk   SS     registers  27617     338.2     354.7     387.9    49.6    30.0  over

A build to 50 ps gave exactly the same tree, so the builder was already at its
own aim. In ``flow-1`` M6, with 0.15 kept in hand, held 1,302 of the 1,567
overflowing global route edges.

Fix
---

A build to 15 ps gives 15.2 ps by the builder and 32.9 ps by the timer, for
about 25 ps more insertion delay. ``repair_clock_tree -no_timing`` on the
30 ps tree was tried as well and left the registers at 51.8 ps. With 0.05 on
M6 and 0.10 on the other layers above M2 (0.20), global routing of the
``flow-1`` tree ended with 197 overflowing edges against the adjusted
capacity, none short of real tracks, and that of ``flow-2`` with 165.

Results
-------

=====================================  ===========  ===========
Figure                                 flow-1       flow-2
=====================================  ===========  ===========
Register skew at SS after the tree     49.6 ps      32.9 ps
Register skew at SS, extracted         65.9 ps      47.1 ps
Mean insertion delay at SS, tree       354.7 ps     379.2 ps
Hold buffers after the tree            15,832       17,890
Global route overflow (edges)          1,567        165
Setup on global routes, before repair  -251.9 ps    -163.3 ps
Router iterations to no marker         14           10
Worst setup at SS, final               +17.4 ps     +34.1 ps
Worst hold, final                      +2.9 ps      +4.0 ps
Router markers after fill              0            0
Cells without taps and fillers         130,441      130,788
Design area                            46,597 um2   46,612 um2
=====================================  ===========  ===========

Open
----

The register skew still misses the 30 ps target at SS by the timer, after the
tree (32.9 ps) and more so on extracted wires (47.1 ps), where repair and
routing add to it. Timing here is the flow's own extraction; sign-off was not
run on this layout.
