SRAM clock taps in the clock tree stage
=======================================

Run ``cts-1`` and ``cts-2`` were made on the development placement (the
117,000-cell netlist at a window depth of 256, placed by ``flow/place.tcl``)
with ``flow/cts.tcl``. Both build the same tree: 33,411 register sinks of
``core_clk`` under 3,216 SLVT buffers in 12 levels, and 134 sinks of ``hclk``.
They differ only in how the 18 SRAM clock pins rejoin the tree.

Cause
-----

In a first try each SRAM clock pin was tied straight onto the ungated leaf net
whose driver stood nearest the pin. Leaf drivers stand among their registers,
so the pins of the column 0 and 1 banks were 60 to 87 um away, and the wire
and the 25 fF pin load made those macros the latest sinks of the tree.

::

    network latency u_port2.entry0_q[239]$_DFF_P_/CLK      318.4
    network latency u_window1.u_bank0.u_macro/clk          503.7

In ``cts-1`` the pin went onto the leaf net with the register nearest the
pin, which still left 40 to 68 um of wire for the column 0 and 1 banks and
those macros up to 454 ps late. Every SRAM input needs 50 ps of hold, so a
late macro clock turned into hold misses on the write data. Hold repair
started at -99.8 ps on ``u_window1.u_bank1.u_macro/wd_in[77]`` and stopped
with RSZ-0060 after 14,914 buffers, with hold still at -74.6 ps.

Fix
---

In ``cts-2`` a buffer of the leaf driver's size is placed at each macro pin and
fed from the net two buffer levels above the leaf net of the register nearest
the pin (``cts(macro_lead_levels)``). The macros are then clocked a little
ahead of their registers, so the hold at their inputs needs fewer buffers and
the read path, which the budget table gives only 759 ps, gains the lead. Hold
repair may also use the HB delay cells, which placement bars.

Results
-------

=============================  ================  ================
Figure                         cts-1             cts-2
=============================  ================  ================
SRAM clock latency at SS (ps)  up to 453.8       311.0 to 372.7
Worst hold before repair (ps)  -99.8             -75.0
Hold buffers                   14,914 (stopped)  21,932
Worst setup at SS (ps)         -6.5              +30.6
Worst hold (ps)                -74.6             +5.0
=============================  ================  ================

A trial between the two runs fed each macro buffer from the parent of its
leaf net, with no lead. Before repair it missed hold on 6,423 scan SI pins,
4,680 register D pins (the producer port registers first, which sign-off
times from the mean clock arrival) and 1,744 SRAM write data pins, so most
hold buffers of ``cts-2`` serve the scan chains and the ports.

Open
----

Setup repair moved some gated branches of the tree: the register spread at SS
grew from 30.1 ps after the tree to 51.9 ps after repair. The SRAM lead of two
levels was chosen from one run and was not swept. Neither run was routed.
