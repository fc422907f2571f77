Hand-off views of both revisions
================================

``make views reports`` ran in the main checkout on 2026-12-22, on the
closing base layout and on the ECO layout of run eco-16:

* base (``kalymnos_sou``): ``build/flow/6_final.odb``, rebuilt by ``make
  finish`` from commit 10430fa (DEF sha256 ``37a61c87...``, the layout that
  the whole run rel-10 signed off);
* next stepping (``kalymnos_sou_eco``): ``build/eco/flow/6_final.odb`` of
  ``make eco`` at commit e5a78ce (DEF sha256 ``e601d728...``,
  ``runs/eco_stage.rst``).

Every session ran at 4 threads, and each level's views and reports took a
few minutes. None of the files is committed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - File (``build/views/LEVEL/LEVEL...``)
     - Base
     - Next stepping
     - Notes
   * - ``.gds``
     - 264 MB
     - 265 MB
     - copy of ``6_final.gds``, SRAMs as empty cells
   * - ``.lef``
     - 3.8 MB
     - 3.8 MB
     - ``SIZE 427.68 BY 267.84``, VDD and VSS on 20 M9 shapes each
   * - ``_SS.lib``, ``_FF.lib``
     - 10.4, 10.1 MB
     - 10.4, 10.1 MB
     - 3,845 pins each
   * - ``.v``
     - 34.7 MB
     - 34.7 MB
     - copy of ``6_final.v``
   * - ``_SS.spef``, ``_FF.spef``
     - 316 MB
     - 317 MB
     - one extraction (the kit has one set of RC rules)
   * - ``_func.sdc``, ``_shift.sdc``
     - 2.0 MB
     - 2.0 MB
     - constraints as read, with the reference registers named

Each model session loaded its own corner alone (the log of the FF session
reads no SS library, and that of the SS session no FF library) and left out
the 2,942 ``set_driving_cell`` commands of the written functional
constraints. The clock-to-output of ``prod0_ready`` at the smallest slew and
load is 567.2 ps in the base's SS model and 354.8 ps in its FF model, so the
fast model does not carry the slow delays. Both sessions warned that the
model leaves out exceptions with ``-through`` or ``-to`` (LPN-0006), so paths
under the crossing and reset bounds are timed tighter in the model than in
the block.

Timing
------

``reports/MODE_setup.rpt`` and ``MODE_hold.rpt``, on the views' SPEF with
both corners loaded as in the flow (worst path of each clock, setup at SS,
hold at FF)::

   level            mode  check  clock     endpoint                                                    slack (ps)
   kalymnos_sou     func  setup  core_clk  u_read_path.open_address[2][32]$_DFFE_PP_/D                    21.72
   kalymnos_sou     func  hold   core_clk  u_window2.g_slot[134].slot_flags_q[2]$_DFF_P_/SI                5.76
   kalymnos_sou     func  setup  hclk      ahb_hresp (output)                                             164.81
   kalymnos_sou     func  hold   hclk      u_cdc.held_wdata[9]$_DFFE_PP_/SI                               11.83
   kalymnos_sou     shift hold   core_clk  u_window2.g_slot[134].slot_flags_q[2]$_DFF_P_/SI                5.76
   kalymnos_sou_eco func  setup  core_clk  u_commit.g_stream[1].u_loop.remaining_q[21]$_SDFFE_PP0P_/D      10.55
   kalymnos_sou_eco func  hold   core_clk  u_window2.g_slot[134].slot_flags_q[2]$_DFF_P_/SI                5.75
   kalymnos_sou_eco func  setup  hclk      ahb_hresp (output)                                             164.81
   kalymnos_sou_eco func  hold   hclk      u_cdc.held_wdata[9]$_DFFE_PP_/SI                               11.83
   kalymnos_sou_eco shift hold   core_clk  u_window2.g_slot[134].slot_flags_q[2]$_DFF_P_/SI                5.75

The views' extraction is the flow's, which reads more capacitance than the
sign-off command's (below), so these slacks are lower than the sign-off's.
The next stepping's worst setup path is one of the patch's loops, as in the
ECO stage's own report (+10.6 ps).

IR drop and power
-----------------

``reports/ir.log``, static, at SS (0.63 V) with the timer's default
activity and each SRAM at 3 mW, each supply fed at 430 to 440 points along
its 20 M9 pin shapes; ``reports/power.rpt`` in W::

   kalymnos_sou      VDD worst 1.35e-02 V (2.15 %)   VSS worst 9.81e-03 V (1.56 %)   total 1.31e-01 W
   kalymnos_sou_eco  VDD worst 1.35e-02 V (2.15 %)   VSS worst 9.82e-03 V (1.56 %)   total 1.31e-01 W

The figures rest on a vectorless activity and on SRAM power that is assumed,
so they are estimates; the sign-off command's ir check, with its own
workload activity, binds.

Extraction against the sign-off command's
-----------------------------------------

This comparison was made on the earlier base layout of run ``flow-13``
(commit a299235) and was not repeated on the layouts above.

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

Not run
-------

No view was read back by another tool, and the LEF and GDS were not
compared with each other. The drop reported here is not the sign-off's.
