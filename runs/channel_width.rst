Bank channels widened, port buffers
===================================

Run ``flow-4`` was ``make finish`` from a clean checkout at 5039dff, on the
current netlist (92,449 cells, window depth 192). It stopped in global
routing. Run ``flow-5`` is ``make finish`` in ``build/flow`` at 77950a4, with
wider bank channels, soft blockages along their pin edges and a buffer at
every switching port. It reached ``6_final`` and the GDS in 9 minutes on 8
threads.

Cause
-----

The router gave up with overflow beyond the real tracks, all of it in the two
bank channels:

::

    [INFO GRT-9038] Overflow: 2476 tracks on 2347 gcell edges, 308 edges short of tracks.
    [INFO GRT-9011] Tightest area (102.6, 98.0) (104.9, 100.3) um: 142% of what detailed routing can fill
    [INFO GRT-1286] Routing has little room in the area from (83.2, 82.7) to (102.6, 140.8) um:
                    2995 nets must cross its edge, and at these settings the router counts 3319 tracks across it.

Of the 3,939 congested gcells in the congestion report, every one lies in
channel A (x 80 to 105 um) or channel B (x 220 to 255 um). The horizontal
ones sit on the two pin edges of each channel, where each bank brings 523
pins on one 46.8 um edge, and the vertical ones fill the channel across its
width. The placement picture (``flow/picture.tcl``) showed the 18 um channels
filled with logic, a little below the density of the spine, while the 48.8 um
west strip and the east part stood nearly empty. The pins of two banks a row, the lanes along the
array and the channel's own cells did not fit in 18 um.

Fix
---

``floorplan(channel)`` is now 18 um times the 142% of the tightest area,
rounded up to the lattice, plus 4.32 um: 30.24 um. The array moves west and
the west strip shrinks from 48.8 to 24.4 um. A soft placement blockage keeps
cells off a 4.32 um strip along each pin edge of both channels, for the pin
escapes. The outline, the notch line and the table SRAMs (their own 18 um
gap) stay where they were, and utilization at placement is 46.8% of the
L-shaped core. The floorplan check passes on all 16 rules.

Placement also buffers every port that switches: ``buffer_ports`` put 2,904
buffers on inputs and 848 on outputs, and ``insert_buffer`` one each on
``scan_en`` and ``test_mode``, which are held by case analysis and which
``buffer_ports`` leaves out.

Results
-------

=========================================  ==============  ==============
Figure                                     flow-4          flow-5
=========================================  ==============  ==============
Channel width                              18.05 um        30.25 um
Placement estimate, overflowing edges      33              0
Setup at SS after the tree                 +24.8 ps        +34.8 ps
Hold at FF after the tree                  +5.1 ps         +5.6 ps
Global route overflow (tracks)             2,476           30
Gcell edges short of real tracks           308             0
Tightest area                              142%            124%
Setup at SS on global routes, no repair    -               +21.4 ps
Router markers (after fill)                -               0
Worst setup at SS, final                   -               +29.8 ps
Worst hold at FF, final                    -               +5.8 ps
Register skew at SS, extracted             -               34.5 ps
Cells without taps and fillers             -               136,495
Design area                                46,737 um2      47,393 um2
=========================================  ==============  ==============

Timing is the flow's own extraction. Detailed routing went from 24,696
markers to none in 10 iterations, and ``repair_routed_timing`` was not needed,
since no slack and no limit missed on extracted wires.

Open
----

The register skew at SS on extracted wires is 34.5 ps against the 30 ps
target. Sign-off of this layout, and run ``flow-6`` that followed it, are in
``signoff_channel_layout.rst``.
