Rule check of flow-13 on further draws
======================================

The sign-off drc check runs the flow's KLayout deck on 233 of the die's
1,161 windows of 10 um, drawn afresh for each ``--seed``. On the closing
layout of run flow-13 (commit c07e332), three further draws were run, each
with its own output folder, beside the whole sign-off run of the same
layout:

::

   signoff run signoff/kalymnos_sou.toml -j 3 --only drc --seed N --out .../drc_seedN

The whole run's own draw had finished 179 of its 233 windows when that run
was stopped (``runs/signoff_flow13.rst``), so it gave no result. All three
further draws pass, with no marker in a judged rule.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 16 38

   * - Seed
     - Windows
     - Rules run
     - Judged markers
     - Result
   * - 11
     - 233 of 1,161
     - 258
     - 0
     - PASS (``3 of 3 items passed, 8408 s``)
   * - 12
     - 233 of 1,161
     - 258
     - 0
     - PASS (``3 of 3 items passed, 8273 s``)
   * - 13
     - 233 of 1,161
     - 258
     - 0
     - PASS (``3 of 3 items passed, 8346 s``)

Seed 11 reads:

::

   PASS  drc          3 of 3 items passed, 8408 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 168317 markers lie in 16 rules that stock blocks break too, and are not judged

Each run's items are ``gds/wires`` (0 wires, vias or pins of the database
missing from the GDS), ``gds/cells`` (0 cells differ between the GDS and the
database) and ``deck`` (258 rules). The markers that the check does not
judge, because stock blocks break the same rules, fall in these rules
(counted from each run's ``drc/violations.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rule
     - Seed 11
     - Seed 12
     - Seed 13
   * - V5.M6.AUX.2
     - 55,765
     - 54,929
     - 57,263
   * - V4.M5.AUX.2
     - 29,910
     - 30,188
     - 30,240
   * - V2.M3.AUX.2
     - 14,176
     - 14,244
     - 14,308
   * - LIG.S.4-5
     - 14,450
     - 13,380
     - 14,006
   * - M1.S.2
     - 14,466
     - 13,343
     - 14,067
   * - V7.M8.AUX.2
     - 13,825
     - 12,897
     - 12,151
   * - V6.M7.AUX.2
     - 10,892
     - 10,701
     - 10,407
   * - M4.S.5
     - 10,143
     - 9,838
     - 9,949
   * - M5.S.5
     - 4,029
     - 3,986
     - 4,202
   * - V0.S.1
     - 484
     - 390
     - 455
   * - M4.S.3
     - 83
     - 89
     - 80
   * - M4.S.4
     - 67
     - 65
     - 62
   * - LIG.LISD.S.7
     - 20
     - 48
     - 40
   * - V1.S.4
     - 4
     - 4
     - 0
   * - LIG.SDT.S.8
     - 2
     - 2
     - 0
   * - GATE.ACTIVE.S.4
     - 1
     - 0
     - 1
   * - All, in rules
     - 168,317 in 16
     - 164,104 in 15
     - 167,231 in 14

The check names its windows only by their place in the draw
(``window0.gds`` to ``window232.gds``), so which windows two draws share
was not worked out.
