Whole sign-off of flow-13, stopped
===================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a clean clone
of commit c07e332 with an empty ``build/``, from 13:00 UTC. Its flow is run
flow-13 (``runs/clock_skew_closing.rst``): the route database is the same,
byte for byte, as that of the worktree run of the same commit. The project's
own checks passed, and the sign-off command passed 21 checks before the
kernel's out-of-memory killer stopped it, 2 h 48 min into the command, while
its timing audits, the rule check and the routing check were still running.
The run gave no verdict and wrote no run record, so the base stepping is not
signed off.

Cause of the stop
-----------------

The command's main process had grown to 10.7 GB while it held the results of
its finished checks. Beside it, three further draws of the rule check (about
3.6 GB each), a CI run on another clone and the work of the next stepping
were running on the 47 GB machine. The kernel log reads:

::

   Out of memory: Killed process 8547 (python3) total-vm:15402348kB, anon-rss:10746220kB

A whole run needs the machine to itself beyond its own jobs: at most about
20 GB for other work while it runs.

The project's checks
--------------------

::

   scan_shift: 16 passed, 0 failed
   four_state: PASS   (smoke, core_reset, fabric_reset)
   PASS utilization: 46.8% of 96704 um2, target 46% +- 2.0 points
   PASS scan_chains: 16 chains hold 28783 of 28783 scan flops, lengths 1909 1910 ... 1910 134
   vt_share: PASS SLVT 4.84% of 136462 cells, limit 32%
   core_clk   SS     registers  28651     334.3     345.8     363.3    29.0    30.0  meets

The sign-off command
--------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 146 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  structure    7 of 7 items passed, 315 s
   PASS  bench        16 of 16 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  placement    4 of 4 items passed, 534 s
   PASS  equiv        6 of 6 items passed, 766 s
   PASS  grid         7 of 7 items passed, 968 s
   PASS  crossings    7 of 7 items passed, 968 s
   PASS  lvs          7 of 7 items passed, 3320 s
   PASS  macros       15 of 15 items passed, 3836 s
   PASS  gatesim      24 of 24 items passed, 3967 s
   PASS  parasitics   3 of 3 items passed, 4203 s
   PASS  electrical   13 of 13 items passed, 4203 s
   PASS  corners      11 of 11 items passed, 4227 s
   PASS  slack        39 of 39 items passed, 4227 s
   PASS  power        4 of 4 items passed, 5922 s
   PASS  rtl          7 of 7 items passed, 5963 s
           note: not a full proof: 49 of 91678 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 7655 s

``rebuilt``, ``frozen`` and ``antenna`` were N/A (no view listed, nothing
frozen, no antenna rules in the kit). The checks that had not reported were
``drc`` (179 of its 233 windows drawn), ``routing``, ``mutants``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``,
``levels``, ``record`` and the timing audits, of which the two at SS had run
for 1 h 44 min.

Figures read from the command's reports of this run
(``build/signoff/kalymnos_sou``, worst path of each report):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +55.8 ps
     - +198.7 ps
     - +223.7 ps
   * - Hold, func
     - +14.1 ps
     - +8.6 ps
     - +4.8 ps
   * - Setup, shift
     - +1,890.1 ps
     - +1,911.7 ps
     - +1,923.7 ps

Static IR drop, fed at the 20 supply pin shapes of each net on M9: 1.80% on
VDD and 1.60% on VSS.

The RTL check's 49 compare points that rest on random cycles are all bits of
``region_product_q`` in the four commit loops (12, 10, 12 and 15 bits), the
product of a stream's stride and its context number, whose multiplier
synthesis restructures so that the proof does not decide it. No
``[[retimed]]`` entry is left in ``signoff/kalymnos_sou.toml``: the head
slots (review row C2) and the arrays numbered from 0 (row C3) now pair
register by register.

Not run or not judged
---------------------

The timing audits, ``constrained``, ``exceptions``, ``clocks``, ``sdc``,
``goals``, ``routing``, ``drc``, ``mutants``, ``faults``, ``levels`` and
``record`` gave no result in this run. The mutant check passed on commit
8fe77b5 in its own run (28 of 30 and 16 of 20,
``doc/verification.rst``). The rule check is covered in part by three
further draws of its windows on the same layout (``runs/drc_seeds_flow13.rst``).
