Hand-off views of the closing base layout
=========================================

``make views-kalymnos_sou reports-kalymnos_sou`` was run at commit a299235
on the closing base layout: the synthesis and layout of ``make signoff`` on a
clean checkout of commit c07e332, whose final figures equal those of run
``flow-13`` (setup +48.3 ps at SS, hold +5.4 ps at FF, register skew 29.0 ps
at SS, 136,462 cells). The stage stamps of that build matched the checkout,
so make rebuilt no stage and started from ``build/flow/6_final.odb``. Every
session ran at 4 threads. The views took about 3 minutes, and a second call
rebuilt nothing.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File (``build/views/kalymnos_sou``)
     - Size
     - Notes
   * - ``kalymnos_sou.gds``
     - 258 MB
     - copy of ``6_final.gds``, SRAMs as empty cells
   * - ``kalymnos_sou.lef``
     - 3.6 MB
     - ``SIZE 427.68 BY 267.84``, 3,843 signal pins, VDD and VSS 20 M9
       shapes each, no obstruction in the notch
   * - ``kalymnos_sou_SS.lib``, ``_FF.lib``
     - 10.3, 10.1 MB
     - 3,843 pins, 2,910 setup and 2,909 hold arcs, 1,696 clock-to-output
       arcs, clock tree path tables
   * - ``kalymnos_sou.v``
     - 34 MB
     - copy of ``6_final.v``
   * - ``kalymnos_sou_SS.spef``, ``_FF.spef``
     - 308 MB
     - 144,251 nets, one extraction (the kit has one set of RC rules)
   * - ``kalymnos_sou_func.sdc``, ``_shift.sdc``
     - 1.9 MB
     - constraints as read, with the reference registers named

The port budgets of both modes took the same reference registers::

   core_clk  u_axi_master.w_q[505]$_DFF_P_/CLK
   hclk      u_cdc.held_wdata[16]$_DFFE_PP_/CLK

Each model session loaded its corner alone and dropped the 2,942
``set_driving_cell`` commands of the written functional constraints. The
clock-to-output of ``prod0_ready`` at the smallest slew and load is 516.8 ps
in the SS model and 330.7 ps in the FF model, so the fast model does not
carry the slow delays. The router warned in both sessions that the model
leaves out exceptions with ``-through`` or ``-to`` (LPN-0006), so paths
under the crossing and reset bounds are timed tighter in the model than in
the block.

Timing
------

``reports/MODE_setup.rpt`` and ``MODE_hold.rpt``, on the views' SPEF, with
both corners loaded as in the flow. The figures equal those of the flow's
final report, since both come from the router's extraction::

   func  Slack: u_arbiter.g_lane[0].write_slot_q[6]$_DFF_P_/D  48.27 (MET) (setup, core_clk, SS)
   func  Slack: u_port0.entry0_q[120]$_DFF_P_/SI              5.38 (MET) (hold, core_clk, FF)
   func  Slack: ahb_hreadyout (output)                       169.50 (MET) (setup, hclk, SS)
   func  Slack: u_cdc.done_rdata[5]$_SDFFE_PP0P_/SI          12.91 (MET) (hold, hclk, FF)
   shift Slack: u_axi_master.g_read[1].u_gate.u_icg/ENA    5442.60 (MET) (setup, core_clk, SS)
   shift Slack: u_port0.entry0_q[120]$_DFF_P_/SI              5.38 (MET) (hold, core_clk, FF)
   Limits: 0 pins over a slew or capacitance limit with the scan controls free

IR drop
-------

``reports/ir.log``, at SS (0.63 V) with the timer's default activity and
each SRAM at 3 mW, 138 mW in all, each supply fed at 430 to 440 points
along its 20 M9 pin shapes::

   Net VDD  Worstcase IR drop: 1.46e-02 V  Percentage drop: 2.31 %
   Net VSS  Worstcase IR drop: 9.35e-03 V  Percentage drop: 1.48 %

The sign-off command measured 1.65% and 1.60% on run ``flow-10`` with its own
workload activity at its own corner (``runs/signoff_whole_flow10.rst``). The
figures here rest on a vectorless activity and on SRAM power that is
assumed, so they are estimates, and the sign-off figure binds.

Extraction against the sign-off command's
-----------------------------------------

The views' SPEF was compared net by net with the SPEF that the sign-off
command extracted from the same layout with OpenROAD's extractor. Both
hold the same 144,222 signal nets (the views' file adds 29 unread inputs).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Views (router)
     - Sign-off
   * - Total capacitance
     - 402.3 pF
     - 376.1 pF
   * - Summed resistance
     - 69.0 Mohm
     - 70.1 Mohm
   * - Capacitance ratio per net, 1st / 50th / 99th percentile
     - 0.98 / 1.14 / 1.65
     -

The views' file carries 7.0% more capacitance in all and 14% more on the
median net, and 1.5% less resistance. The cause was not looked into. The
sign-off's timing rests on its own extraction, so timing on the views' SPEF is
the more pessimistic of the two.

ECO revision
------------

``make views-kalymnos_sou_eco reports-kalymnos_sou_eco`` was run in the main
checkout on the ECO layout of run eco-10, built by ``make eco`` from commit
76a527c on the base of run rel-8 (``runs/eco_stage.rst``). Every session ran
at 4 threads, in about 4 minutes in all. The files are those of the base
table above, of the same sizes within 1%; the netlist holds the 212 added
cells and the four flags in their chains.

Lines of ``build/views/kalymnos_sou_eco/reports``:

::

   func  setup core_clk SS  u_commit.g_stream[3].u_loop.retired_bytes_q[5]$_SDFF_PP0_/D   13.26 (MET)
   func  hold  core_clk SS  u_port0.entry0_q[162]$_DFF_P_/SI                              15.26 (MET)
   func  hold  core_clk FF  u_port0.entry0_q[120]$_DFF_P_/SI                               5.38 (MET)
   func  setup hclk     SS  ahb_hreadyout (output)                                       169.53 (MET)
   func  hold  hclk     FF  u_cdc.done_rdata[5]$_SDFFE_PP0P_/SI                            12.91 (MET)
   shift hold  core_clk FF  u_port0.entry0_q[120]$_DFF_P_/SI                               5.38 (MET)
   ir.log  VDD  Worstcase IR drop: 1.45e-02 V   Percentage drop  : 2.31 %
   ir.log  VSS  Worstcase IR drop: 9.35e-03 V   Percentage drop  : 1.48 %
   power.rpt  Total  8.83e-02  3.64e-02  4.97e-03  1.30e-01 W (internal, switching, leakage, total)

The worst setup path is the patch's own: the loop's retired-byte count
through the grafted discard logic, 13.3 ps over, as the ECO stage reported.
Hold and the drop are those of the base within 0.1 ps and 0.01 points.

Not run
-------

No view was read back by another tool, and the LEF and GDS were not compared with
each other. The drop reported here is not the sign-off's, and the sign-off
command's own reports were not rebuilt.
