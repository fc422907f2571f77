Scan control trees and port input hold
======================================

Run ``flow-7`` is ``make cts route finish`` in ``build/flow`` at 7a1dbb3, on
8 threads. It mends at their cause the two misses that sign-off found on
``flow-6`` (``signoff_channel_layout.rst``): hold at FF on one AXI read data
input, and slew at SS on 134 pins, 110 of them scan enables.

The outline had been frozen in ``flow/config.tcl`` since ``flow-6`` was
placed, so the stamps of the floorplan, power grid and placement no longer
matched and make ran those stages again. The frozen outline is the one that
the floorplan had measured, and ``1_floorplan.def``, ``2_pdn.def``,
``3_place.def``, ``3_place.v`` and ``3_place.scan`` came out byte for byte
equal to those of ``flow-6``. The stages took 8.5 minutes in all.

Cause
-----

Slew. The functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis. The timer then passes over their nets: ``repair_design
-case_ports`` buffers them but against slews that it does not time, and the
flow's reports leave them out. Read on the ``flow-6`` layout with the case
analysis lifted, the flow's own extraction put 150 pins over the 320 ps limit
at SS, the worst a scan enable at 409 ps, where it had read none. Sign-off
read 134 on the same pins and their tree buffers. The 20% slew margin of
``flow-6`` could not reach these nets, since the repair did not see their
slew at all.

Hold. The port budgets count from the register nearest the mean clock
arrival. Sign-off times one corner at a time and so takes that register at
each corner's own mean, while the flow loads both corners and takes one
register for both. On the ``flow-6`` layout the flow's reference
(``u_read_path.g_channel[0].g_lane[1].selected_q[107]``) was clocked at
222.4 ps at FF, and the register that sign-off took at FF
(``u_axi_master.w_q[429]``) at 212.2 ps, against a mean of 213.8 ps. Every
port input therefore reached its register 10.2 ps earlier at sign-off than
in the flow. ``axi_rdata[214]`` met hold by 12.0 ps in the flow and missed
by 0.6 ps at sign-off: 10.2 ps from the reference and 2.4 ps from the two
extractions.

Fix
---

* Every ``repair_design`` after the tree, and the count of pins over a limit
  that decides on the routed repair, run with the case analysis of the scan
  controls lifted (``repair_design_scan_free``, ``case_inputs_free`` in
  ``flow/stage.tcl``). It is set again to the values of the functional
  constraints right after. Each stage also writes
  ``*_electrical_scan_free.rpt``.
* The flat slew margin is back to none.
* Hold is repaired to 5 ps, as in ``flow-5``, and further at the budgeted
  port inputs only. For the hold repair their least input delay (0 in the
  constraints) is lowered by the lead of the flow's reference over the mean
  early arrival at FF, plus 5 ps for sign-off's extraction; the constraints
  are then read again (``repair_hold``). The written constraints of
  ``4_cts``, ``5_route`` and ``6_final`` keep a least input delay of 0 on
  every port and both case analyses.

The port inputs were repaired to 15.7 ps after the tree (the reference 5.7 ps
after the mean at FF) and to 18.2 ps on global routes (8.2 ps), the inputs
on ``hclk`` to 10.0 ps (reference at the mean).

Results
-------

Flow figures, the flow's own extraction:

=========================================  ==============  ==============  ==============
Figure                                     flow-5          flow-6          flow-7
=========================================  ==============  ==============  ==============
Hold buffers after the tree                16,347          24,464          17,141
Hold buffers on global routes              -               4,340           5,009
Delay cells (``HB*``) in the final layout  -               29,160          22,343
Buffers in the ``scan_en`` tree            -               675             738
Levels of the ``scan_en`` tree             -               26              34
Pins over a limit, scan controls free      -               150             0
Global route overflow (tracks)             30              36              25
Setup at SS on global routes, no repair    +21.4 ps        -33.8 ps        -34.3 ps
Router markers (after fill)                0               0               0
Worst setup at SS, final                   +29.8 ps        +43.3 ps        +10.8 ps
Worst hold at FF, final                    +5.8 ps         +11.3 ps        +6.0 ps
Register skew at SS, extracted             34.5 ps         32.6 ps         34.9 ps
Cells without taps and fillers             136,495         142,808         136,443
Design area                                47,393 um2      47,836 um2      47,397 um2
=========================================  ==============  ==============  ==============

The figure of 150 pins for ``flow-6`` was read afterwards on its final
layout; its run reported 4 pins over a limit with the case analysis in
place, which the routed repair mended. In ``flow-7`` the routed repair found
5 pins over a limit with the scan controls free and mended them with 3
buffers.

Sign-off
--------

``signoff run signoff/kalymnos_sou.toml --only slack,electrical --out
build/signoff_se3 -j 2`` was started on ``flow-7`` while another whole
sign-off ran on the machine. It took 40 minutes, and both checks passed in
both modes at all three corners: slack 39 of 39 items, electrical 13 of 13
(verdict PARTIAL, since ``--only`` left the other checks out). In the shift
mode too no path and no pin misses; its worst slew at SS is the same 291 ps.

=========================================  ==============  ==============
Sign-off figure, functional mode           flow-6          flow-7
=========================================  ==============  ==============
Setup at SS                                +52.1 ps        +22.7 ps
Hold at FF                                 -0.6 ps         +5.4 ps
Hold misses at FF                          1               0
Setup and hold misses at SS and TT         0               0
Pins over the slew limit at SS             134             0
Worst slew at SS                           397 ps          291 ps
Pins over the capacitance limit            0               0
=========================================  ==============  ==============

The worst slew at TT and FF is 271 ps and 268 ps. The ten worst hold paths
at FF (+5.4 to +12.6 ps) all run between registers; no port input is among
them. Sign-off took ``u_commit.g_stream[1].u_loop.g_record[1].record_q[40]``
(231.3 ps) as the reference at FF and ``u_preempt.line_q[249]`` at SS, the
flow ``u_read_path.g_channel[0].g_lane[1].selected_q[107]`` for both, as on
``flow-6``.

What was not checked
--------------------

* The whole sign-off, and the equivalence check and the scan shift on the ``flow-7``
  netlists, were not run. Placement is byte for byte that of ``flow-6``, so
  the scan chains and ``3_place.v`` are unchanged; the trees after it add
  buffers only.
* The ``scan_en`` tree is a chain of repair buffers up to 34 deep, built for
  slew and load alone. Both modes hold ``scan_en`` by case analysis, so its
  delay is timed in neither, and the clock-tree-style build for high-fanout
  nets was not tried.
* The lead of the reference is taken at FF only. With both corners loaded
  the flow cannot read the early arrivals at SS, where sign-off takes yet
  another register.
* Setup at SS fell from +43.3 ps to +10.8 ps in the flow; where it was lost
  was not looked into.
