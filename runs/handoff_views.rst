Hand-off views of both revisions
================================

``make views reports`` ran in the main checkout on 2026-12-23, at commit
54166a0 with the files of this record's commit, on:

* base (``kalymnos_sou``): ``build/flow/6_final.odb`` of run flow-15, rebuilt
  by ``make finish`` from an empty ``build/`` (DEF sha256 ``4fcb65fb...``,
  the layout that the whole run rel-15 signed off);
* next stepping (``kalymnos_sou_eco``): ``build/eco/flow/6_final.odb`` of
  ``make eco`` at commit 8063162, run eco-23 (DEF sha256 ``7297d8d1...``,
  ``runs/eco_stage.rst``).

Every session ran at 4 threads, and both levels' views and reports took
under five minutes together. None of the files is committed.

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
     - 260 MB
     - 261 MB
     - copy of ``6_final.gds``, SRAMs as empty cells
   * - ``.lef``
     - 3.7 MB
     - 3.7 MB
     - ``SIZE 427.68 BY 267.84``, VDD and VSS on 20 M9 shapes each
   * - ``_SS.lib``, ``_FF.lib``
     - 10.4, 10.1 MB
     - 10.4, 10.1 MB
     - 3,845 pins each
   * - ``.v``
     - 34.3 MB
     - 34.3 MB
     - copy of ``6_final.v``
   * - ``_SS.spef``, ``_FF.spef``
     - 313 MB
     - 315 MB
     - one extraction (the kit has one set of RC rules)
   * - ``_func.sdc``, ``_shift.sdc``
     - 1.9 MB
     - 2.0 MB
     - constraints as read, with the reference registers named

Each model session loaded its own corner alone (the log of the FF session
reads no SS library, and that of the SS session no FF library) and left out
the 2,942 ``set_driving_cell`` commands of the written functional
constraints. The clock-to-output of ``prod0_ready`` at the smallest slew and
load is 530.7 ps in the base's SS model and 338.4 ps in its FF model, so the
fast model does not carry the slow delays. Both sessions warned that the
model leaves out exceptions with ``-through`` or ``-to`` (LPN-0006), so paths
under the crossing and reset bounds are timed tighter in the model than in
the block.

Timing
------

``reports/MODE_setup.rpt`` and ``MODE_hold.rpt``, on the views' SPEF with
both corners loaded as in the flow (worst path of each clock, setup at SS,
hold at FF; from the ``reports:`` lines of ``make reports``)::

   level            mode  check  clock     endpoint                                                    slack (ps)
   kalymnos_sou     func  setup  core_clk  u_read_path.stage2_pair[3]$_DFF_P_/D                           21.31
   kalymnos_sou     func  hold   core_clk  u_preempt.line_q[235]$_DFF_P_/SI                                5.46
   kalymnos_sou     func  setup  hclk      ahb_hreadyout (output)                                         172.84
   kalymnos_sou     func  hold   hclk      u_cdc.done_rdata[17]$_SDFFE_PP0P_/SI                            9.60
   kalymnos_sou     shift hold   core_clk  u_preempt.line_q[235]$_DFF_P_/SI                                5.46
   kalymnos_sou_eco func  setup  core_clk  u_commit.g_stream[0].u_loop.queue_count_q[2]$_SDFF_PP0_/D      15.87
   kalymnos_sou_eco func  hold   core_clk  u_preempt.line_q[235]$_DFF_P_/SI                                5.46
   kalymnos_sou_eco func  setup  hclk      ahb_hreadyout (output)                                         172.84
   kalymnos_sou_eco func  hold   hclk      u_cdc.done_rdata[17]$_SDFFE_PP0P_/SI                            9.67
   kalymnos_sou_eco shift hold   core_clk  u_preempt.line_q[235]$_DFF_P_/SI                                5.46

The views' extraction is the flow's, which reads more capacitance than the
sign-off command's (below), so these slacks are lower than the sign-off's.
The next stepping's worst setup path is the head size's path of stream 0
through the patch's point gates, as in the ECO stage's own report
(+15.9 ps).

IR drop and power
-----------------

``reports/ir.log``, static, at SS (0.63 V) with the timer's default
activity and each SRAM at 3 mW, each supply fed at 430 to 440 points along
its 20 M9 pin shapes; ``reports/power.rpt`` in W::

   kalymnos_sou      VDD worst 1.28e-02 V (2.04 %)   VSS worst 9.71e-03 V (1.54 %)   total 1.32e-01 W
   kalymnos_sou_eco  VDD worst 1.28e-02 V (2.04 %)   VSS worst 9.81e-03 V (1.56 %)   total 1.33e-01 W

The figures rest on a vectorless activity and on SRAM power that is assumed,
so they are estimates; the sign-off command's ir check, with its own
workload activity, binds.

Extraction against the sign-off command's
-----------------------------------------

``make spef-compare`` (``scripts/spef_compare.py``) compares the views' SS
SPEF net by net with the SS SPEF that the sign-off command extracted from
the same layout with OpenROAD's extractor: for the next stepping, that of
the whole run rel-16 (``build/signoff/kalymnos_sou_eco/parasitics``); for
the base, that of ``signoff run signoff/kalymnos_sou.toml --only
parasitics`` on flow-15 in a folder of its own (``SIGNOFF_PARASITICS_BASE``),
a partial run that signs nothing off. The views' files add 29 nets (the
unread inputs) to the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (nets in both files)
     - Base, views
     - Base, sign-off
     - Next, views
     - Next, sign-off
   * - Nets
     - 144,749
     -
     - 144,953
     -
   * - Total capacitance
     - 411.7 pF
     - 385.1 pF
     - 413.8 pF
     - 387.1 pF
   * - Summed resistance
     - 70.2 Mohm
     - 71.2 Mohm
     - 70.5 Mohm
     - 71.5 Mohm
   * - Capacitance ratio per net, 1st / 50th / 99th percentile
     - 0.98 / 1.16 / 1.77
     -
     - 0.98 / 1.16 / 1.77
     -

The views' files carry 6.9% more capacitance in all and 16% more on the
median net, and 1.4% less resistance, on both revisions; on flow-13 the
figures were 7.0%, 14% and 1.5%. The cause was not looked into. The
sign-off's timing rests on its own extraction, so timing on the views' SPEF
is the more pessimistic of the two. ``make spef-compare-selftest`` shows
the script failing on a resistor line that it cannot read
(``tests/cases/spef_compare``).

Not run
-------

No view was read back by another tool, and the LEF and GDS were not
compared with each other. The drop reported here is not the sign-off's.
