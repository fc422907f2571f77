Rule check of the west strip of flow-10
=======================================

The die's west 20 um holds the west producer pins on M4 and M6, their port
buffers and the port registers behind them, under the M5 and M6 straps. The
router counted no marker there, or anywhere else, after routing run
``flow-10`` (``route_drc.rpt``) and after the fillers (``final_drc.rpt``).
A bare run of OpenROAD's rule check (``drt::check_drc``) on the final DEF of
the same run, over that strip, had reported 125 markers
(``runs/signoff_whole_flow10.rst``, Routing rules). This record finds where
they come from.

What was run
------------

Every check read the flow-10 databases of the byte-identical rebuild at
commit 2663df1 (``5_route.odb``, ``6_final.odb``, ``6_final.def``) through
``flow/check_drc.tcl``, at 4 threads. The router's checker read each
database as ``route.tcl`` reads it (kit views, constraints, layer range
M2 to M7 with clocks on M4 to M7), and once the DEF with the LEFs alone, as
the first probe did. OpenROAD's checker can read only the DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 12 16

   * - Checker
     - Input
     - Area (um)
     - Markers
     - At a tile edge
   * - router
     - ``6_final.odb``
     - x 0 to 20
     - 0
     - -
   * - router
     - ``6_final.odb``
     - whole die
     - 0
     - -
   * - router
     - ``5_route.odb``
     - whole die
     - 0
     - -
   * - router
     - ``6_final.def``, LEFs alone
     - x 0 to 20
     - 0
     - -
   * - OpenROAD
     - ``6_final.def``, LEFs alone
     - x 0 to 20
     - 125
     - 125
   * - OpenROAD, area moved
     - ``6_final.def``, LEFs alone
     - x 1.7 to 21.7
     - 134
     - 134
   * - OpenROAD, gcell grid moved by 1.995 um
     - ``6_final.def``, LEFs alone
     - x 0 to 20
     - 137
     - 137

The runs, with ``R`` the rebuild's ``build/flow`` and a ``CHECK_WORK`` of
its own for each:

::

   make check-drc DRC_DATABASE=R/6_final.odb
   make check-drc DRC_DATABASE=R/6_final.odb DRC_AREA="0 0 427.68 267.84"
   make check-drc DRC_DATABASE=R/5_route.odb DRC_AREA="0 0 427.68 267.84"
   make check-drc DRC_DATABASE=R/6_final.def
   make check-drc-open DRC_DEF=R/6_final.def
   make check-drc-open DRC_DEF=R/6_final.def DRC_AREA="1.7 1.7 21.7 267.84"
   make check-drc-open DRC_DEF=R/6_final.def DRC_GCELL_SHIFT=1.995
   make check-drc-open DRC_DEF=R/6_final.def DRC_GCELL_SHIFT=1.995 \
     DRC_SORT_ONLY=1 DRC_REPORT=REPORT_OF_THE_FIFTH_RUN

The OpenROAD run over x 0 to 20 wrote the same report, byte for byte, as the
first probe. These are its markers by rule and layer:

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 10

   * - Rule
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total
   * - end-of-line keep-out (``Lef58EolKeepOut``)
     -
     - 9
     - 37
     - 6
     - 10
     - 7
     - 69
   * - metal spacing
     - 10
     - 3
     - 10
     - 1
     - 2
     - 1
     - 27
   * - corner spacing
     -
     - 11
     - 3
     - 3
     -
     -
     - 17
   * - end-of-line spacing (``Lef58SpacingEndOfLine``)
     -
     - 2
     - 4
     - 1
     - 2
     - 2
     - 11
   * - minimum width
     -
     -
     -
     -
     - 1
     -
     - 1

They name 55 nets, 9 of them clock nets of the port registers with 21
markers, and three port register flops (``u_port7.entry1_q[118]``,
``u_port7.entry1_q[246]``, ``u_port1.entry1_q[128]``). None touches a port pin, a cell on a port net, a
supply net or a blockage. Every one lies within 0.05 um of a line where
x or y is an odd multiple of 1.995 um, the edges of the checker's tiles of
seven gcells (0.57 um each). The clock leaf markers on M1 come in pairs that
meet on the edge at x = 9.975 um:

::

   violation type: Metal Spacing
           srcs: net:clknet_leaf_14_u_port1__0006_
           bbox = (9.9720, 7.7630) - (9.9810, 7.7740) on Layer M1
   violation type: Metal Spacing
           srcs: net:clknet_leaf_14_u_port1__0006_
           bbox = (9.9810, 7.7630) - (9.9990, 7.7740) on Layer M1

Cause
-----

The markers belong to the bare check and not to the layout. Moving the
checked area leaves the tiles where they are, and all 125 markers were
found again. Moving the gcell grid by half a tile moves the tiles, and then
137 markers were found on the new edges and none within 0.1 um of the 125,
on any rule or layer. The geometry is the same in both runs, so a real
fault would have been reported by both. Sorted against the moved tiles,
none of the 125 lies on an edge. The sign-off ``routing`` check passed on
flow-10.

The session settings that the first probe left out (kit views, layer range,
guides) are not the cause either. The router's checker gives 0 on the DEF
read with the LEFs alone, as on the database read as the flow reads it.
The kinds of marker fit a wire that the tile edge cuts, whose cut end the
checker takes for a line end or a notch that the layout does not have.

Fix
---

None is needed in the flow, and routing was not run again. Timing of
flow-10 is unchanged. ``flow/check_drc.tcl`` keeps the probe, with
``make check-drc`` and ``make check-drc-open`` (``flow/README.rst``, Rule
check). A bare run of OpenROAD's checker is judged only with its tile-edge
markers set apart, or with a second run on a moved gcell grid.

Not checked
-----------

OpenROAD's checker was not run bare on the whole die. That run had reached
25 GB after 9 minutes and was stopped, to leave memory to other jobs on the
machine. The sign-off ``routing`` check covers the whole die. The router's
checker also counts 834 line ends and 231 via cuts in the strip (11,379 and
4,791 on the die) that a stricter reading of the end-of-line rules than its
own would flag. It passes them, as does OpenROAD's checker away from its
tile edges in the strip, and they were not looked into further.
