Register skew: SRAM clock buffers and late branches
===================================================

Runs ``flow-8`` to ``flow-10`` rebuilt the layout from the netlist of commit
482d58d, whose reset selection is one kit cell (review row L7). Synthesis gave
92,564 cells. Each figure below comes from the flow's own reports
(``flow/report_clock.tcl`` on the flow's extraction, after the fillers), and
the arrivals by leaf net from a probe script that was run on each final
database and is not part of the repository.

Cause
-----

``flow-8`` used the flow of ``flow-7`` unchanged, and its register skew at SS
came out at 56.2 ps, against 34.9 ps on ``flow-7``. Register arrivals ran
from 352.8 to 408.9 ps with a mean of 364.7 ps; 99% of them lay below 387.7
ps. The late tail was a group of leaf nets (``clknet_leaf_196`` to ``220``)
that shared one branch of the tree, where a ``BUFx4`` took 65 ps to drive five
inputs and 28 um of wire. The same leaves were the ones beside which the
flow hangs the SRAMs: the clock buffer of each SRAM stood at the macro pin, so
that the feed net, two levels above the leaf, carried up to 52 um of wire to
it after the tree had been balanced.

Fixes
-----

- ``flow-9``: each SRAM's clock buffer (``BUFx12f``) stands beside the driver
  of its feed net, so that the feed net carries one buffer input and the
  buffer drives the wire to the macro. Register skew at SS fell to 38.0 ps;
  after the tree, before routing, it was 26.4 ps.
- ``flow-10``: ``flow/clock_trim.tcl`` upsizes the buffers that lead branches
  later than the mean by 4 ps or more, the latest first, and keeps each
  change only where the spread of register arrivals falls. It kept two
  (``clkbuf_9_11__f_core_clk`` and ``clkbuf_7_5_0_core_clk``, ``BUFx4`` to
  ``BUFx8``), which took the spread after the tree from 26.4 to 20.2 ps.
  A first run with a margin of 8 ps, 16 trials and trunk buffers alone kept
  the same two and gave the same figures; the flow keeps the wider setting
  (4 ps, 32 trials, trunk and leaf buffers), which is the run recorded here.

Results
-------

=====================================  ===========  ===========  ===========
Figure                                 flow-8       flow-9       flow-10
=====================================  ===========  ===========  ===========
Register skew at SS, after the tree    51.8 ps      26.4 ps      20.3 ps
Register skew at SS, extracted         56.2 ps      38.0 ps      30.7 ps
Register skew at FF, extracted         37.1 ps      -            25.8 ps
Mean register insertion at SS          364.7 ps     365.0 ps     363.3 ps
SRAM clock arrivals at SS              298-374 ps   298-357 ps   292-359 ps
Worst setup at SS, flow                -            +46.8 ps     +46.4 ps
Worst hold at FF, flow                 -            +6.3 ps      +5.1 ps
Router markers after fill              -            -            0
=====================================  ===========  ===========  ===========

On ``flow-10`` the earliest registers are those that a window clock gate
drives without a buffer (351.3 ps), and the latest sit on two gated branches
of the read path (382.0 ps); 99.8% of the arrivals lie within 353.0 to 378.3
ps. Cells: 139,505 standard cells without taps and fillers, 6.68% of them
SLVT (``make vt-share``); design area 47,549 um2.

Open
----

Register skew at SS is 30.7 ps against the plan's 30 ps target, 0.7 ps over,
and stays in ``signoff/pending``. The trim judges the estimate after the
tree; the late branches after routing (the read path's gated branches) were
not late there, so it did not touch them.

Probe of a post-route fix
-------------------------

A probe script outside the repository read the routed database of
``flow-10`` with the flow's extraction and grouped the registers by the
clock gate above them. Every register later than 376.5 ps at SS sits behind
one of two clock gates, ``u_read_path.g_channel[0].g_lane[1].u_gate.u_icg``
(96 registers up to 382.0 ps) and ``u_read_path.g_channel[1].g_lane[1]``
(58 registers up to 380.9 ps). Both are ``ICGx1_ASAP7_75t_L``. The earliest
registers sit behind the slot gates of window 0 (351.3 ps).

The probe swapped the two gates to ``ICGx1_ASAP7_75t_SL`` in the session,
which keeps the cell's outline and pins, so no wire moves. The flow's timer
then gave:

===========================================  ===========  ===========
Figure (flow's extraction)                   flow-10      with swap
===========================================  ===========  ===========
Register skew at SS                          30.7 ps      25.2 ps
Latest register arrival at SS                382.0 ps     376.5 ps
Register skew at FF                          25.8 ps      25.8 ps
Worst setup at SS                            +46.4 ps     +46.4 ps
Worst hold at FF                             +5.1 ps      +5.1 ps
Worst hold from the lane 1 registers at FF   +10.8 ps     +10.8 ps
===========================================  ===========  ===========

The swap was not written to any database. Made into a scripted stage on the
routed database (the gates found by their registers' arrivals, as the probe
did), it gives a new layout that needs the whole sign-off again, which is
why it is not in the flow of the sign-off run of ``flow-10``.
