Kalymnos-SOU integration notes
==============================

Kalymnos-SOU is the ordered-append and stream-output preemption unit of the
GPU. It is delivered as one flat hard block in ASAP7 with 18 SRAM macros, in
two revisions that share outline, pins and supply pins: the base stepping,
sign-off level ``kalymnos_sou``, and the next stepping, ``kalymnos_sou_eco``,
which discards a write at the buffer end instead of stalling its stream.
These notes tell you how to place, power, clock, constrain and test the block
in the chip, and how to rebuild each view. What the block does at its ports
and registers is specified in ``doc/interface.rst``.

Every figure below names the run that gave it. Runs are listed in
``runs/runs.rst`` and recorded in ``runs/``. The clock figures come from
the base layout with the register handshake mend, run ``flow-15``; the
view figures from the views built on flow-15 and on the next stepping's ECO
layout ``eco-23`` (``runs/handoff_views.rst``); the pin and port figures from
earlier base layouts (``flow-13`` and ``flow-14``), whose outline, pins and
tree settings flow-15 keeps.

Outline and pins
----------------

The block is a rectangle of 1.6 to 1 with its northeast corner cut out for
the rasterizer setup block (``doc/specification.rst``, Floorplan). The die
is an L-shaped polygon. The LEF abstract gives its bounding box as the
macro's size and keeps the notch free of pins and obstructions, so you can
place the setup block inside the bounding box. Your placer must then allow
that overlap.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die (bounding box)
     - 427.68 x 267.84 um, 114,550 um2
   * - Notch, northeast
     - x from 287.28 to 427.68 um, y from 162.00 to 267.84 um
       (140.40 x 105.84 um)
   * - Core
     - 423.36 x 263.52 um, 2.16 um inside the die
   * - Routing layers used
     - signals on M1 to M7, supply only on M8 and M9

The outline is ``doc/specification.rst``, Floorplan, and the DIEAREA of
``build/flow/6_final.def``. The layers are ``signoff/kalymnos_sou.limits.toml``,
``[routing]``.

Pins are placed on the edge of their group (``flow/README.rst``, Floorplan,
and ``pins`` in ``flow/config.tcl``). West and east pins are on M4 and M6,
north and south pins on M5 and M7. The counts are those of the LEF abstract
of the base layout (``runs/handoff_views.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - ``prod0_`` to ``prod3_``, ``prodw_window_base``, ``prodw_hold``
     - 1,213
     - whole edge
   * - South
     - ``prod4_`` to ``prod7_``, ``prods_window_base``, ``prods_hold``
     - 1,213
     - west of the notch line
   * - North
     - ``axi_`` (AXI4 master)
     - 1,240
     - west of the notch line
   * - East
     - ``ahb_``, ``pre_``, ``core_clk``, ``hclk``, ``core_rst_n``,
       ``hresetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 177
     - below the notch

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are its
M9 straps, 1.6 um wide and 21.6 um apart for each net, running north to
south (``flow/README.rst``, Power grid). Each net has 20 pin shapes. The
shapes east of the notch line (7 of VDD, 6 of VSS) end at y = 161 um, below
the notch, and the others reach the north edge. Feed every shape from your M9
or above. Your grid must not cross the notch with M9 of its own unless the
setup block allows it.

The specification's limit for static IR drop is 3% of the supply on each
rail, with each SRAM taken at 3 mW (``doc/specification.rst``, Power grid,
and ``signoff/kalymnos_sou.limits.toml``). The block is one sign-off level,
and the whole 3% was given to it, measured from its M9 pins. The drop of
your grid down to those pins adds to the block's own, so the chip's limit
must cover both: your share is the chip's limit less the block's drop.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Drop from the M9 pins
     - VDD
     - VSS
     - Run
   * - Sign-off, workload activity (binding)
     - 1.65%
     - 1.60%
     - whole sign-off of ``flow-10``, ``runs/signoff_whole_flow10.rst``
   * - Views' own report at SS, default activity (estimate)
     - 2.04%
     - 1.54%
     - ``flow-15``, ``runs/handoff_views.rst`` (eco-23: 2.04% and 1.56%)

The block drew 120.2 mW in the sign-off power check of ``flow-10``, on a
simulated workload of its bench (``runs/signoff_whole_flow10_second.rst``). Both
drop figures rest on the assumed 3 mW an SRAM, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Period, func
     - Period, shift
     - Use
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - every port except AHB-Lite, the 18 SRAMs
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and the fabric end of the register handshake

The two clocks are asynchronous, and the block crosses between them itself
(``doc/specification.rst``, Clocks, resets and modes). Setup uncertainty is
33 ps and hold uncertainty 8 ps in every mode, with 5% OCV on cells and nets
(``constraints/common.sdc``). Each clock enters at the east edge and drives
one tree inside the block. Balance your tree to the insertion delay below,
which the Liberty models also carry as clock tree path tables.

.. list-table::
   :header-rows: 1
   :widths: 16 10 26 16 32

   * - Clock
     - Corner
     - Insertion to registers, min / mean / max (ps)
     - Register skew
     - Run
   * - ``core_clk``
     - SS
     - 349.3 / 360.7 / 375.3
     - 26.0 ps
     - ``flow-15``, ``runs/signoff_whole_a14350b.rst``
   * - ``core_clk``
     - FF
     - 221.0 / 232.8 / 252.1
     - 31.1 ps
     - ``flow-15``
   * - ``hclk``
     - SS
     - 138.2 / 139.6 / 142.0
     - 3.8 ps
     - ``flow-15``, ``build/flow/reports/final_clock.rpt``
   * - ``hclk``
     - FF
     - 89.9 / 90.5 / 93.2
     - 3.4 ps
     - ``flow-15``

The SRAMs are clocked ahead of the registers on purpose (295.7 to 339.1 ps
at SS on ``flow-15``), as ``flow/README.rst``, Clock tree, describes.

Resets and their order
----------------------

``core_rst_n`` resets the core domain and ``hresetn`` the fabric domain
(``doc/interface.rst``, Resets).

#. Assert ``core_rst_n`` at any time. It acts asynchronously, and the
   outputs that offer or accept a transfer are idle from the first
   ``core_clk`` edge after it falls. Hold it low for at least 4 ``core_clk``
   cycles with ``core_clk`` running.
#. Release ``hresetn`` synchronously to ``hclk``, as AMBA requires. The block
   uses it without a synchronizer, and its constraints time it as an AHB-Lite
   input.
#. To reset the register handshake as well, keep both resets low together
   for at least 4 ``hclk`` cycles. The order in which you then release them
   is free.
#. After ``core_rst_n`` rises, the block clears its two tables for 384
   ``core_clk`` cycles. No producer port is ready and ``pre_req_ready`` is
   low until the clear ends, and a register access that reaches the core
   meanwhile gets ERROR.

Reset the AXI slave and the front ends' sequence state with ``core_rst_n``,
because every stream restarts at sequence number 0 and writes outstanding on
AXI are lost. A fabric reset alone leaves core traffic running.

Port budgets
------------

Every clocked port has an input or output delay against its clock, counted
from the mean clock arrival at the block's registers. The constraints give
each clock a reference register nearest that mean, and the written SDC of
each mode names it (``constraints/func.sdc`` and ``runs/handoff_views.rst``).
Your side of each port must fit in the delay below, measured from the same
clock edge at that register. The least delay of every port is 0, so your hold
is counted from that edge too. Ports are driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 10 fF in the constraints (``constraints/common.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - Ports
     - Clock
     - Outside delay, func
     - Reference register (flow-15; eco-23 below)
   * - ``prod*`` (producer ports, window base, hold)
     - ``core_clk``
     - 550 ps
     - ``u_port2.entry1_q[269]$_DFF_P_/CLK``
   * - ``axi_*``
     - ``core_clk``
     - 450 ps
     - as above
   * - ``pre_*``
     - ``core_clk``
     - 400 ps
     - as above
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 444 ps
     - as above
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,100 ps
     - ``u_cdc.held_addr[7]$_DFFE_PP_/CLK``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1,000 ps
     - as above

The written SDC of the next stepping's layout eco-23 names
``u_read_path.g_queue[0].second_q[131]$_DFF_P_/CLK`` for the ``core_clk``
ports and the same ``hclk`` register as the base (``make views``,
``build/views/LEVEL/LEVEL_func.sdc``).

``core_rst_n`` has no clocked budget. It is bounded to 1,111 ps without a hold
check, because only the reset synchronizer reads it (``constraints/func.sdc``).
In ``shift`` every port has 4,000 ps against its chain's clock
(``constraints/shift.sdc``).

Inside the block the budgets leave 464 ps from a producer input to its skid
flop, 559 ps from AXI ready to the output skid select, 607 ps for the
sideband and 1,263 ps for AHB-Lite, at SS (``doc/specification.rst``,
Budgets).

Scan and test mode
------------------

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 14 shift on ``core_clk`` and chain 15 on ``hclk``. On ``flow-15`` the
core chains hold 1,910 or 1,911 flops each and chain 15 holds 137
(``build/flow/reports/scan_chains.rpt``). Every stage is an ASAP7 SDFH flop,
whose output inverts, so a chain of odd length returns its input inverted
(``doc/verification.rst``, Scan shift simulation).

To shift, hold ``test_mode`` and ``scan_en`` high and ``core_rst_n`` high, and
run both clocks at 10 ns (``constraints/shift.sdc``). ``test_mode`` feeds the
reset pin past the two-flop reset synchronizer, whose flops are the only ones
outside the chains. Every SRAM's clock enable is held low while ``scan_en`` is
high, so a shift never writes the macros. In functional operation hold
``test_mode`` and ``scan_en`` low. The chain order of the base stepping is in
``build/flow/3_place.scan``, and the next stepping's new flops join the
chains that pass their commit loops (``doc/specification.rst``, Overflow
flags).

SRAM views
----------

The kit ships only typical timing views for ``fakeram7_64x256``,
``fakeram7_128x64`` and ``fakeram7_256x32``, and no layout. The constraints
time them at SS and FF from the typical view with a 10% derate
(``constraints/common.sdc``), so every figure of a path to or from a macro is
an estimate, in the block and in its Liberty models (``doc/specification.rst``,
Memories). The macros are empty cells in the GDS. Their simulation models are
the project's own (``rtl/macros``).

Revisions
---------

The next stepping is the base layout with a script applied to it, so both
revisions have the same outline, ports, pin places and supply pins. They
differ only in what happens at the buffer end (``doc/specification.rst`` and
``doc/interface.rst``, Next stepping).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base stepping (``kalymnos_sou``)
     - Next stepping (``kalymnos_sou_eco``)
   * - ``ID``
     - 0x50550001
     - 0x50550002
   * - A write that would cross the buffer end
     - stalls its stream until software raises ``SIZE``
     - is discarded: no byte is written, the committed offset stays, the
       pending offset grows by its byte count and the stream goes on
   * - ``OVERFLOW`` (0x00C)
     - reads 0
     - bit s is the sticky overflow flag of stream s, written 1 to clear
   * - ``STATUS.STALLED``
     - set while the stream is stalled at its buffer end
     - always 0
   * - Other streams while one is at its buffer end
     - go on
     - go on, but can get fewer grants, since discarded writes still take
       grants, slots and reads, so the W channel can carry less than 64
       bytes per cycle
   * - Save image
     - written by its own stepping
     - written by its own stepping. A resume needs ``BASE``, ``SIZE`` and
       ``STRIDE`` programmed first

Software can tell the steppings apart from ``ID`` before any write is lost.
A save image must be resumed by the stepping that wrote it.

Views
-----

``make views`` builds the views of both revisions under ``build/views/LEVEL``
from the final database of each, and ``make reports`` adds the timing of each
mode and the static IR drop (``flow/README.rst``, Hand-off views). None of
them is committed. The base views come from ``build/flow``, which ``make
finish`` builds, and the next stepping's from ``build/eco/flow``. Without the
ECO database, ``make views`` stops with a message after the base views.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - View (``build/views/LEVEL``)
     - Content
     - Rebuilt by
   * - ``LEVEL.gds``
     - the layout, SRAMs as empty cells
     - copy of ``6_final.gds`` (``flow/finish.tcl``)
   * - ``LEVEL.lef``
     - abstract: bounding box, pins, M9 supply pins, obstructions
     - ``flow/views_layout.tcl``
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - timing model of the functional mode at one corner
     - ``flow/views_model.tcl``, one session a corner
   * - ``LEVEL.v``
     - final netlist with scan chains, taps, fillers and decap cells
     - copy of ``6_final.v`` (``flow/finish.tcl``)
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - parasitics of every routed net
     - ``flow/views_layout.tcl``, FF a copy of SS
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as read on the layout
     - ``flow/views_mode.tcl``
   * - ``reports/``
     - setup, hold and limits of each mode, IR drop, power
     - ``flow/views_mode.tcl``, ``flow/views_ir.tcl``

Note these points when you use the views:

* The kit has one set of RC rules, so there is no least-RC extraction. The FF
  SPEF is the same extraction as the SS one. The sign-off command also times
  its fast corner on one extraction (``runs/signoff_whole_flow10_second.rst``,
  note of the ``corners`` check), and a true least-RC corner cannot be built
  from this kit.
* The SPEF comes from the router's extractor. On the closing base layout it
  gave 6.9% more capacitance in all than the sign-off command's extraction of
  the same layout, on both revisions (``make spef-compare``,
  ``runs/handoff_views.rst``), so timing on it is slightly pessimistic
  against the sign-off.
* The Liberty models hold the functional mode. Their arcs carry the block's
  5% OCV and the 10% SRAM derate, so do not derate the block's cell again.
  They are written without port drivers, so your own cells drive the pins.
  The router leaves out exceptions with ``-through`` or ``-to`` from a model,
  so paths under the reset and crossing bounds are timed tighter than in the
  block.
* The SDC files name the register of each port budget, and they set port
  drivers with the SS library named. Read them with that library loaded.

Known misses
------------

* Release 1.0 is not made: the mend changes the RTL of both levels, so the
  release runs rel-11 and rel-13 no longer stand for the release. Both
  levels are signed off on the mended RTL (rel-15 and rel-16), but no
  release run was made on them, no whole ``make signoff`` on a release
  commit is recorded and no tag is set.
* The next stepping's bench does not reach the idle hold of row L9 on a
  record that moves to the read stages alone, so the sign-off's mutant 1 of
  rel-16 survives; no test for it was added (``doc/verification.rst``,
  Results of the next stepping).
* The block holds 137,019 standard cells as routed (137,250 in the next
  stepping's ECO layout eco-23), against the plan's 50,000
  (``doc/specification.rst``, Size).
* Register skew of ``core_clk`` at FF is 31.1 ps on flow-15 (30.9 ps on
  eco-23), over the 30 ps that the target sets at SS, where it is 26.0 ps
  (26.7 ps).
* Paths through the SRAMs and the IR drop rest on typical-only or assumed
  SRAM views and are estimates.
* The sign-off's ``rtl`` check leaves 63 of 91,699 compare points of the base,
  the bits of ``region_product_q``, on random cycles; the project's own
  equivalence job proves the synthesized netlist in full.
* The views' SPEF comes from the router's extraction, which reads 6.9% more
  capacitance than the sign-off's on flow-15 and on eco-23 (``make
  spef-compare``, ``runs/handoff_views.rst``), so timing on it is slightly
  pessimistic.

