Rule check of the closing base layout on further draws
======================================================

The sign-off drc check runs the flow's KLayout deck on 233 of the die's
1,161 windows of about 10 um, drawn afresh for each ``--seed``. On the
closing base layout of commit 42cef99 (the review row L9 fix; its DEF is the
one that ``make signoff`` rebuilt on a clean clone of 37b6540, sha256
``37a61c87...``), three further draws were run, each with its own output
folder, before the whole sign-off run of the same layout started:

::

   signoff run signoff/kalymnos_sou.toml -j 4 --only drc --seed 21 --out .../drc/seed21
   signoff run signoff/kalymnos_sou.toml -j 3 --only drc --seed 22 --out .../drc/seed22
   signoff run signoff/kalymnos_sou.toml -j 3 --only drc --seed 23 --out .../drc/seed23

All three pass, with no marker in a judged rule.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Seed
     - Windows
     - Rules with stock markers
     - Judged markers
     - Result
   * - 21
     - 233 of 1,161
     - 15
     - 0
     - PASS (``3 of 3 items passed, 2416 s``)
   * - 22
     - 233 of 1,161
     - 15
     - 0
     - PASS (``3 of 3 items passed, 2923 s``)
   * - 23
     - 233 of 1,161
     - 16
     - 0
     - PASS (``3 of 3 items passed, 3028 s``)

Seed 21 reads:

::

   PASS  drc          3 of 3 items passed, 2416 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 171290 markers lie in 15 rules that stock blocks break too, and are not judged

Each run's items are ``gds/wires``, ``gds/cells`` and ``deck``. The markers
that the check does not judge, because stock blocks break the same rules,
fall in these rules (counted from each run's ``drc/violations.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rule
     - Seed 21
     - Seed 22
     - Seed 23
   * - V5.M6.AUX.2
     - 57,922
     - 55,777
     - 56,954
   * - V4.M5.AUX.2
     - 29,734
     - 29,642
     - 29,898
   * - V7.M8.AUX.2
     - 14,887
     - 12,975
     - 15,036
   * - V2.M3.AUX.2
     - 14,119
     - 13,896
     - 14,396
   * - M1.S.2
     - 14,062
     - 13,410
     - 14,388
   * - LIG.S.4-5
     - 14,061
     - 13,389
     - 14,386
   * - V6.M7.AUX.2
     - 10,847
     - 10,232
     - 10,837
   * - M4.S.5
     - 10,738
     - 9,828
     - 10,323
   * - M5.S.5
     - 4,335
     - 4,032
     - 4,154
   * - V0.S.1
     - 404
     - 407
     - 452
   * - M4.S.3
     - 95
     - 94
     - 103
   * - M4.S.4
     - 53
     - 50
     - 55
   * - LIG.LISD.S.7
     - 20
     - 16
     - 60
   * - GATE.S.1
     - 11
     - 33
     - 0
   * - GATE.ACTIVE.S.4
     - 2
     - 1
     - 1
   * - V1.S.4
     - 0
     - 0
     - 4
   * - LIG.SDT.S.8
     - 0
     - 0
     - 2
   * - All
     - 171,290 in 15
     - 163,782 in 15
     - 171,049 in 16

Which windows each draw took
----------------------------

The check names its windows only by their place in the draw
(``window0.gds`` to ``window232.gds``), and each window's GDS keeps the
die's outline. Each window was placed here by the median centre of the
extents of its layers of at most 40 um (read with the KLayout module), on the
grid of 43 columns and 27 rows that 1,161 windows make; the placement is an
estimate and was not checked against the check's own list, which it does not
print. By that estimate, the three draws took 231, 230 and 232 distinct grid
places, spread over 37 of the 43 columns and 26 or 27 of the 27 rows, with 11
or 12 windows each in the die's left 20 um. Two draws shared 113 to 118
places, more than the 47 that independent uniform draws would share, so the
draw is not uniform across the die. Together the three draws covered 410 of
the 1,161 places.

The whole sign-off run's own draw on the same layout is recorded with that
run.
