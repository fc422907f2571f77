Sign-off of the first routed layout
===================================

The layout of ``flow-1`` (``build/flow``, 90,320-cell netlist) was given to
``signoff run signoff/kalymnos_sou.toml --only
slack,clocks,electrical,placement,routing``. The run took about an hour,
most of it in the routing check and in single-threaded timing sessions.

Results
-------

==========  ======  ==============================================================
Check       Result  Items that failed
==========  ======  ==============================================================
placement   PASS    none
routing     PASS    none (6 of 6)
slack       FAIL    removal in shift mode from ``core_rst_n`` to
                    ``u_reset_sync.release_stages[0]/RESETN``: -9.5 ps at SS,
                    -15.5 ps at TT, -21.5 ps at FF
electrical  FAIL    slew over 0.32 ns on 134 pins at SS (worst
                    ``rebuffer20024/A`` 0.51 ns, then the scan enables of
                    ``u_window1.g_slot[77]``); 521 ports without a buffer
==========  ======  ==============================================================

In the functional mode sign-off read setup +88.3 ps at SS and hold +21.4 ps
at SS and +3.6 ps at FF, against +17.4 ps and +2.9 ps by the flow's own
extraction.

Cause and fix
-------------

The scan enable is held by case analysis in both modes, so ``repair_design``
left its net unbuffered and the flow's own slew report, which reads it as a
constant, showed nothing. ``flow/cts.tcl`` and ``flow/route.tcl`` now call
``repair_design -case_ports`` (16 buffers in run ``flow-3``), and
``repair_routed_timing`` also runs for pins over a limit. Run ``flow-3``
ended with setup +14.6 ps at SS, hold +4.8 ps at FF, no router marker and no
pin over a limit by the flow's report, but with the register skew at SS on
extracted wires at 60.6 ps (47.1 ps in ``flow-2``), and its global routes
cost more setup (-419.6 ps before repair). It was not given to
sign-off.

The port buffers belong to placement, and the removal check on the reset
input depends on the shift-mode constraints, since the flow repairs hold in
the functional mode only, where that path carries ``set_false_path -hold``.
Both stay open here. The clock check had not ended when this was written.
