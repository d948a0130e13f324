DRC windows by seed
===================

The sign-off command runs the kit's DRC deck on windows that a seed draws,
not on the whole die, and says so in its notes::

   note: the deck ran on 36 of the die's 98 windows; --seed draws others
   note: the deck ran on 404 of the die's 2016 windows; --seed draws others

Beside release 1.1 we ran the DRC check alone on both levels' release
layouts with two more seeds each (``signoff run ... --only drc --seed N``,
each with its own ``--out`` under ``build/drc_seeds``). The layouts are
those of release 1.0 and 1.1, which are identical (runs record "Release
1.1").

Each draw's windows were told apart by the centre of the device layers in
each window's clip, which the command writes beside its reports. That is
our reading of its files, not a figure of the command.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - not in an earlier draw
     - windows covered so far
     - judged violations
     - markers in rules not judged
   * - ``longan_tile``
     - default (``make signoff`` at 4381e93)
     - 36 of 98
     - 36
     - 36
     - 0
     - 10,170 in 8 rules
   * - ``longan_tile``
     - seed 2
     - 36 of 98
     - 23
     - 59
     - 0
     - 10,504 in 8 rules
   * - ``longan_tile``
     - seed 3
     - 36 of 98
     - 12
     - 71
     - 0
     - 10,140 in 8 rules
   * - ``longan``
     - default (``make signoff`` at 4381e93)
     - 404 of 2,016
     - 404
     - 404
     - 0
     - 270,292 in 14 rules
   * - ``longan``
     - seed 2
     - 404 of 2,016
     - 232
     - 636
     - 0
     - 270,360 in 14 rules
   * - ``longan``
     - seed 3
     - 404 of 2,016
     - 163
     - 799
     - 0
     - 268,888 in 14 rules

No draw found a violation in a judged rule, so there was nothing to fix.
The markers that the command does not judge lie in rules that stock blocks
break too (among them ``V4.M5.AUX.2``, ``V2.M3.AUX.2``, ``M1.S.2`` and
``LIG.S.4-5`` at both levels, and the via rules up to ``V7.M8.AUX.2`` and
``GATE.S.1`` at the top). We did not look into them.

Not covered: after these draws, 27 of the tile's 98 windows and 1,217
of the top's 2,016 have never been checked by the deck. A top draw took
3.7 hours (seed 2, four cores) and 4.1 hours (seed 3, three cores), each
beside other runs.
