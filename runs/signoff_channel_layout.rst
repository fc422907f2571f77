Sign-off of the layout with wide channels
=========================================

The layout of ``flow-5`` (``build/flow`` at 77950a4, 30.24 um channels, port
buffers) was given to ``signoff run signoff/kalymnos_sou.toml --only
slack,electrical --out build/signoff_se -j 4``. It took 29 minutes, most of
it in single-threaded timing sessions of the shift mode.

Results
-------

==========  ======  ==============================================================
Check       Result  Items that failed
==========  ======  ==============================================================
slack       FAIL    hold at FF, func and shift: -5.5 ps from ``axi_rdata[182]`` to
                    ``u_axi_master.g_read[0].data_q[182]``; 7 of 62,772
                    endpoints miss, all from ``axi_rdata``
electrical  FAIL    slew at SS, func and shift: 61 pins over 0.32 ns, worst
                    ``u_window0.g_slot[96].slot_flags_q[0]/SE`` at 0.382 ns
==========  ======  ==============================================================

The other 37 slack items and 11 electrical items passed. Among them are the
port buffers (521 ports without one on the first layout) and the removal
check from ``core_rst_n`` in the shift mode. Sign-off read setup +39.7 ps at
SS in the functional mode, against +29.8 ps by the flow.

Of the 61 pins over the slew limit, 54 are scan enables (25 in
``u_window0``, 20 in ``u_read_path``, 9 in ``u_cdc``) and 7 are pins of
repair buffers. The flow read no pin over a limit on the same layout. Its
report passes over the nets that case analysis holds constant, and its own
extraction put the other seven under the limit.

Cause and fix
-------------

The port budgets are set against a register whose clock arrives at the mean
latency. Sign-off times one corner at a time and picks
``u_read_path.g_queue[2].second_q[21]`` (232.7 ps at FF), while the flow,
with both corners loaded, picks ``u_read_path.g_channel[0].g_lane[1].selected_q[107]``.
The AXI read data inputs, which met hold by 5 ps in the flow, then missed by
5.5 ps at sign-off. Hold is now repaired to 15 ps instead of 5 ps, and every
``repair_design`` after the tree keeps 20% of each slew limit in hand.

Run ``flow-6`` (5640712) repeated the stages from the tree on the same
placement:

=========================================  ==============  ==============
Figure                                     flow-5          flow-6
=========================================  ==============  ==============
Hold buffers after the tree                16,347          24,464
Global route overflow (tracks)             30              36
Setup at SS on global routes, no repair    +21.4 ps        -33.8 ps
Router markers (after fill)                0               0
Worst setup at SS, final                   +29.8 ps        +43.3 ps
Worst hold at FF, final                    +5.8 ps         +11.3 ps
Register skew at SS, extracted             34.5 ps         32.6 ps
Pins over a limit on extracted wires       0               4, repaired
Cells without taps and fillers             136,495         142,808
Design area                                47,393 um2      47,836 um2
=========================================  ==============  ==============

Figures are the flow's own. Utilization at placement stays 46.8% of the
L-shaped core, and the final design area is 49.5% of it.

Sign-off of flow-6
------------------

The same sign-off command on ``flow-6`` (``build/signoff_se2``) had finished
the functional mode at all three corners when this was written, and the
shift mode not yet:

=========================================  ==============  ==============
Sign-off figure, functional mode           flow-5          flow-6
=========================================  ==============  ==============
Setup at SS                                +39.7 ps        +52.1 ps
Hold at FF                                 -5.5 ps         -0.6 ps
Hold misses at FF                          7               1
Pins over the slew limit at SS             61              134
Scan enables among them                    54              110
=========================================  ==============  ==============

The hold margin cut the miss to one endpoint (``axi_rdata[214]``), which
still fails by 0.6 ps. The slew margin did not help: the scan enable trees
came out with twice as many pins over the limit, the worst at 0.397 ns. The
flow's repair does not see these slews as sign-off does, so the margin needs
a replacement (a buffer tree for ``scan_en`` built and checked against the
limit without case analysis) rather than a larger value.

Open
----

Both sign-off checks still fail on ``flow-6``: hold at FF by 0.6 ps on one AXI
read data input, and slew at SS on 134 pins, mostly scan enables. The
register skew misses the 30 ps target at SS by the flow's reading (32.6 ps).
