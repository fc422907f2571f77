Whole sign-off of flow-6
========================

``signoff run signoff/kalymnos_sou.toml -j 2`` was started at 19:39 on a clean
clone of commit 42e9630, with the layout of run ``flow-6`` (RTL f1fee22, flow
at 5640712) copied into its ``build/``. The lines below are those the command
had printed after 96 minutes, when this record was written. A later look found
``ir`` passed (5,954 s), with the worst static drop 1.65% of the supply on
VDD and 1.60% on VSS, fed at the block's M9 supply pins, and ``macros``
passed (7,716 s). The run had not
yet reported ``routing``, ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``gatesim``, ``rtl``, ``mutants``
and ``goals``, so no verdict exists for it.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   FAIL  structure    4 of 6 items passed, 146 s
           fail constant_output: 53 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_araddr[3], axi_araddr[4] and 48 more
           fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 24 more
   PASS  design       14 of 14 items passed, 166 s
   PASS  placement    4 of 4 items passed, 303 s
   FAIL  crossings    1 of 2 items passed, 616 s
           fail unlisted/func: 9128 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_cdc.u_core_reset_to_fabric.first_stage (hclk), core_rst_n (asynchronous) to window_base_west[9] (core_clk), hresetn (asynchronou
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 921 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1746 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 2587 s
   PASS  power        4 of 4 items passed, 4789 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram7_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 4900 s
   FAIL  electrical   7 of 13 items passed, 4900 s
           fail slew/func/SS: 134 pins over; worst u_window0.g_slot[44].slot_flags_q[5]$_DFF_P_/SE 0.3968 ns (at most 0.32), load_slew54813/A 0.3968 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst rebuffer519/A 0.3521 ns (at most 0.32), u_read_path.stage1_select[0][0][0]$_DFF_P_/SE 0.3519 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst rebuffer519/A 0.3479 ns (at most 0.32), u_read_path.stage1_select[0][0][0]$_DFF_P_/SE 0.3477 ns (at most 0.32)
           fail slew/shift/SS: 134 pins over; worst u_window0.g_slot[44].slot_flags_q[5]$_DFF_P_/SE 0.3968 ns (at most 0.32), load_slew54813/A 0.3968 ns (at most 0.32)
           fail slew/shift/TT: 23 pins over; worst rebuffer519/A 0.3521 ns (at most 0.32), u_read_path.stage1_select[0][0][0]$_DFF_P_/SE 0.3519 ns (at most 0.32)
           fail slew/shift/FF: 23 pins over; worst rebuffer519/A 0.3479 ns (at most 0.32), u_read_path.stage1_select[0][0][0]$_DFF_P_/SE 0.3477 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        37 of 39 items passed, 4912 s
           fail hold/func/FF: -0.000645 ns (at least 0), axi_rdata[214] to u_axi_master.g_read[1].data_q[214]$_DFF_P_/D; 1 of 62772 endpoints miss, by 0.000645 ns in all
           fail hold/shift/FF: -0.000645 ns (at least 0), axi_rdata[214] to u_axi_master.g_read[1].data_q[214]$_DFF_P_/D; 1 of 62751 endpoints miss, by 0.000645 ns in all
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/kalymnos/relbuild/signoff/kalymnos_sou/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 4912 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 5319 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        16 of 16 items passed, 5643 s

Diagnosis and what followed
---------------------------

* ``slack`` and ``electrical`` failed on one hold path at FF (-0.6 ps on
  ``axi_rdata[214]``) and on scan-enable slews. Run ``flow-7``
  (``runs/flow7_scan_enable_hold.rst``) repaired the scan control trees with
  their case analysis lifted and gave the port inputs a hold allowance at FF;
  ``signoff run --only slack,electrical`` then passed both checks in both
  modes at all three corners on ``flow-7``.
* ``structure`` failed because the configuration lists no ``[[allow]]``
  entries for the constant AXI fields (length, size, burst, cache,
  protection, the line offset of the addresses) and for the inputs that the
  design does not read (AHB-Lite burst and protection, among others). Both
  stand in ``signoff/pending`` until the entries are written from the full
  list in the run's report.
* ``crossings`` failed because the configuration named no crossing. The
  reset synchronizers, the handshake toggles and the held handshake data were
  named afterwards (commit d164b42); no sign-off run has checked those
  entries yet.
* ``lvs``, ``grid``, ``placement``, ``equiv``, ``power``, ``parasitics``,
  ``corners``, ``coverage``, ``bench``, ``design`` and ``size`` passed.
