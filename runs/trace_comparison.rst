Restructuring trace comparison
==============================

Output of ``scripts/trace_compare.sh`` on the RTL of commit ef31ba8 against the
trace reference named in ``tests/trace_reference``. Every output port was compared in
every core cycle of each testbench run, with the testbench of that commit driving both designs.

::

   trace: building ref
   trace: building cur
   trace: match test=smoke (1462 cycles)
   trace: match test=sustained (7673 cycles)
   trace: match test=random (3065 cycles)
   trace: match test=wrap (10875 cycles)
   trace: match test=contexts (10421 cycles)
   trace: match test=stall (2207 cycles)
   trace: match test=preempt (17772 cycles)
   trace: match test=preempt_stall (9489 cycles)
   trace: match test=axi_errors (21282 cycles)
   trace: match test=registers (14435 cycles)
   trace: match test=core_reset (10218 cycles)
   trace: match test=fabric_reset (2916 cycles)
   trace: reference 2522db168e9a577da49512c34f682e7da5fb50a4, 12 of 12 workloads compared
   trace: 12 passed, 0 failed
