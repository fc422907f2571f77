First route of the 192-deep netlist
===================================

Run ``flow-1`` took the placement of the 90,320-cell netlist (window depth
192) through ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` with
the committed settings, in 11 minutes on 8 threads: clock tree and repair
1.5 minutes, global and detailed routing with repair 8 minutes, fillers, final
views and GDS 1 minute.

Clock tree
----------

The tree of ``core_clk`` has 2,627 SLVT buffers over 27,617 registers and 888
clock gates, and the tree builder reports 338.1 to 363.0 ps at SS (24.9 ps).
The timer, reading the trunks by their layers, finds the registers of the
ungated leaves later than those behind gates:

::

    core_clk   SS     registers  27617     338.2     354.7     387.9    49.6    30.0  over
    core_clk   SS     macros        18     278.8     333.6     366.7    87.8

Setup repair closed -93.4 ps to +6.0 ps, and hold repair added 15,832
buffers (hold -75.4 ps to +5.4 ps, the producer port registers first).

Routing
-------

Global routing overflowed on 1,567 tracks of the capacity kept after the
layer adjustments, 1,302 of them on M6, with no gcell edge short of real
tracks, so the stage went on. On the global routes setup fell to -251.9 ps,
and repair at that stage brought it to +9.4 ps with 883 buffers and 5,617 more
hold buffers. Detailed routing went from 27,722 markers to none in 14
iterations. On extracted wires hold missed by 2.1 ps, which
``repair_routed_timing`` mended.

Results
-------

=========================  ===============  ===============  ===============
Figure                     4_cts            5_route          6_final
=========================  ===============  ===============  ===============
Worst setup at SS (ps)     +6.0             +17.7            +17.4
Worst hold (ps)            +5.4 (FF)        +2.9 (FF)        +2.9 (FF)
Register skew at SS (ps)   49.6             65.9             65.9
Router markers             -                0                0 (after fill)
Design area (um2)          46,219           46,597           46,597
=========================  ===============  ===============  ===============

The final layout holds 130,441 standard cells besides taps and fillers:
27,751 flops, 888 clock gates, 2,654 clock buffers and 38,234 repair
buffers and inverters, of which about 21,500 are hold buffers.

Open
----

The register skew misses the 30 ps target at SS by the timer's reading (49.6
ps after the tree, 65.9 ps on extracted wires), although the tree builder
reports 24.9 ps. The figures here are the flow's own; the sign-off run on this
layout is recorded separately.
