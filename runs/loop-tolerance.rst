Loop tolerance and acquisition
==============================

The phase loop was mended so that P advances by rnd(F, 8) once for each
valid block that the tiles take, and by rnd(G_p, KP) on an update only.
Before, P moved by both on each update (specification, sections "Loop" and
"Phase"). The tolerance and acquisition figures of the test-phase step must
hold on the mended loop, so we measured them with ``model/tolerance.py`` on
the model of 26f6987 and, with the same seeds, on the model of 209fcf4,
before the mend.

The sections "Tolerance" and "Acquisition" cover one slowly rotating
polarization, with ``PHASE_INIT`` preset at the carrier. The window and
bounds that the specification gives come from the section "Window under a
fixed polarization", with ``PHASE_INIT`` at 0.

Tolerance
---------

Every run is at full rate with the reset gains (``GAIN`` = 0x0F07_0303),
all nine test phases and the default slowly rotating polarization. The loop
is preset through ``FREQ_INIT``, set 1% beyond the offset, and
``PHASE_INIT`` at the carrier, both loaded with ``CTRL.RELOAD``.
A run is 4,319 cycles. We drop the first 300 blocks and count the 3,992
blocks captured at cycles 312 to 4,303, which hold 127,744 decisions (one
for each symbol of each polarization). A decision is wrong when the slice
of its soft symbol (levels -12, -4, 4, 12) differs from the sent symbol in
the one quarter-turn frame that fits most of the run's counted decisions, so
a slip would count. Each case has eight seeds (300 to 307), with noise
spread evenly from 1.0 to 1.5 input units per component over them.

.. list-table::
   :header-rows: 1

   * - offset
     - linewidth
     - wrong, before
     - worst rate, before
     - wrong, after
     - worst rate, after
     - tiles, after
   * - +30 MHz
     - 100 kHz
     - 0 to 17
     - 1.3e-4
     - 0 to 18
     - 1.4e-4
     - 0, 1, 10 to 15
   * - -30 MHz
     - 100 kHz
     - 0 to 15
     - 1.2e-4
     - 0 to 13
     - 1.0e-4
     - 0, 1, 13 to 15
   * - +2 MHz
     - 100 kHz
     - 0
     - 0
     - 0
     - 0
     -
   * - +30, -30, +2 MHz
     - none
     - 0
     - 0
     - 0
     - 0
     -

No run slipped, because a slip would make thousands of decisions wrong.
Most wrong decisions fall in tiles 0, 1 and 12 to 15, at the ends of the
block, whose windows take symbols of the neighboring blocks. The counts
vary widely between seeds, so we ran 32 seeds (300 to 331) of each case as
well. The rows with linewidth after the mend, with the wrong decisions of
all 32 runs by tile::

    offset  linewidth  decisions  min  max  worst rate                                                                       wrong by tile, all runs
   +30 MHz    100 kHz    127,744    0  110    8.61e-04          0: 78, 1: 87, 5: 2, 7: 2, 8: 6, 9: 8, 10: 16, 11: 17, 12: 33, 13: 28, 14: 47, 15: 45
   -30 MHz    100 kHz    127,744    0   50    3.91e-04  0: 34, 1: 47, 2: 4, 3: 7, 4: 3, 5: 5, 6: 2, 7: 2, 8: 2, 10: 1, 12: 6, 13: 11, 14: 50, 15: 32
    +2 MHz    100 kHz    127,744    0    9    7.05e-05                                       1: 2, 2: 2, 3: 2, 4: 2, 5: 2, 9: 2, 12: 2, 13: 2, 14: 3

Before the mend the same 32 seeds give at most 119, 50 and 9 wrong. The
worst rate of all runs is 9.3e-4 before and 8.6e-4 after, below the
criterion of 3e-3. Without linewidth no decision was wrong in any run.

At full rate the mend changes little. Once the loop's pipeline is full,
every cycle carries both a valid block and an update, so P takes the same
steps as before, and the set's lead of one advance is taken up by the loop.
With the same seeds the counts differ by a few decisions. The mend matters
where ``eq_valid`` has gaps, which these runs do not have.

Acquisition
-----------

The acquisition runs have no linewidth, noise 1.0 and the reset gains, and
last 5,000 cycles. A run acquires when every decision of the blocks
captured in its last 1,500 cycles (3,485 to 4,984) is right, in the frame
that fits that stretch. From F = 0 the loop starts from reset with no
preset. At +30 and -30 MHz ``FREQ_INIT`` is set for another offset, and
``PHASE_INIT`` at the carrier. Each row has five seeds (400 to 404).

.. list-table::
   :header-rows: 1

   * - offset
     - FREQ_INIT set for
     - acquired, before
     - acquired, after
   * - 1, 2 and 2.5 MHz, both signs
     - F = 0
     - 5 of 5 each
     - 5 of 5 each
   * - 3 and 4 MHz, both signs
     - F = 0
     - 0 of 5 each
     - 0 of 5 each
   * - +30 MHz
     - 28, 29, 31, 32, 32.5, 33 MHz
     - 5 of 5 each
     - 5 of 5 each
   * - +30 MHz
     - 27.5 MHz
     - 5 of 5
     - 4 of 5
   * - +30 MHz
     - 26, 27, 34 MHz
     - 0 of 5 each
     - 0 of 5 each
   * - -30 MHz
     - -28, -29, -31, -32, -32.5, -33 MHz
     - 5 of 5 each
     - 5 of 5 each
   * - -30 MHz
     - -27.5 MHz
     - 3 of 5
     - 2 of 5
   * - -30 MHz
     - -26, -27, -34 MHz
     - 0 of 5 each
     - 0 of 5 each

From F = 0 every seed acquired up to 2.5 MHz, by cycle 636 at the latest,
and none at 3 MHz. At +30 and -30 MHz every seed tracked with
``FREQ_INIT`` up to 2 MHz short of the offset or 3 MHz beyond it, and the
runs at 33 MHz locked by cycle 1,366. The range is the same before and
after the mend, apart from one seed in each row at 27.5 MHz. These ranges
hold for this polarization with ``PHASE_INIT`` at the carrier, which a user
cannot set; under a fixed polarization with ``PHASE_INIT`` at 0 they are
narrower (next section). We have not looked into why a preset short of the
offset tracks less far than one beyond it.

Window under a fixed polarization
---------------------------------

Here the polarization is fixed by the Jones matrix
[[cos t, -sin t e^-jp], [sin t e^jp, cos t]], turned by t from the matrix's
start (the identity at reset) with the Jones phase p. ``PHASE_INIT`` stays
0, and ``FREQ_INIT`` is loaded with ``CTRL.RELOAD`` where the row gives a
preset; the rows with F = 0 load nothing. Each run has the reset gains,
noise 1.0, a random carrier start phase, ``eq_valid`` high on every cycle,
and lasts 12,000 cycles. The blocks captured from cycle 4,000 on are
counted, 255,520 decisions (both polarizations), in the one quarter-turn
frame that fits them best. A run fails when more than 3e-3 of them are
wrong; a run that never locks has about 200,000 wrong. Each cell gives the
worst count over the seeds (500 onward) and, in brackets, the runs that
failed.

Made by ``python3 model/tolerance.py --part window --jobs 8`` on the model
of this commit (the channel's Jones phase is new in it and 0 by default,
so every bench case is unchanged: ``make check-cases`` passed), in 1,052 s:

.. code-block:: text

   ===  ========  =======  =========  =====  ============  ============  ============  ============  ============
     t    offset   preset  linewidth  seeds         p = 0       p = 0.7       p = 1.5         p = 3       p = 4.5
   ===  ========  =======  =========  =====  ============  ============  ============  ============  ============
   0.4   +30 MHz  +28 MHz      0 kHz      8  200078 (8/8)  199737 (1/8)  200728 (7/8)  199331 (4/8)  199424 (5/8)
   0.4   +30 MHz  +28 MHz    100 kHz      8  199053 (3/8)            25            21  199378 (2/8)  199426 (3/8)
   0.4   +30 MHz  +29 MHz      0 kHz      8             0             0             0             0             0
   0.4   +30 MHz  +29 MHz    100 kHz      8            26            25            21            27            29
   0.4   +30 MHz  +33 MHz      0 kHz      8             0             0             0             0             0
   0.4   +30 MHz  +33 MHz    100 kHz      8            26            25            22            27            28
   0.4   +30 MHz  +34 MHz      0 kHz      8  201057 (7/8)  202059 (8/8)  204810 (8/8)  201803 (8/8)  202745 (8/8)
   0.4   +30 MHz  +34 MHz    100 kHz      8  201343 (4/8)  201428 (6/8)  200913 (4/8)  200790 (5/8)  202717 (5/8)
   0.4   -30 MHz  -28 MHz      0 kHz      8  199711 (7/8)  199600 (3/8)  199742 (7/8)  200344 (6/8)  199438 (4/8)
   0.4   -30 MHz  -28 MHz    100 kHz      8  199701 (5/8)  199849 (4/8)  199003 (1/8)  199448 (1/8)  198962 (1/8)
   0.4   -30 MHz  -29 MHz      0 kHz      8             0             0             0             0             0
   0.4   -30 MHz  -29 MHz    100 kHz      8            34            32            38            42            43
   0.4   -30 MHz  -33 MHz      0 kHz      8             0             0             0             0             0
   0.4   -30 MHz  -33 MHz    100 kHz      8            30            32            38            45            42
   0.4   -30 MHz  -34 MHz      0 kHz      8  204940 (8/8)  201597 (8/8)  200819 (8/8)  201472 (8/8)  202197 (8/8)
   0.4   -30 MHz  -34 MHz    100 kHz      8  202422 (4/8)  203521 (5/8)  201867 (5/8)  201909 (5/8)  200908 (3/8)
   0.4    +2 MHz    F = 0      0 kHz      8             0             0             0             0             0
   0.4    -2 MHz    F = 0      0 kHz      8             0             0             0             0             0
   0.4  +2.5 MHz    F = 0      0 kHz      8             0             0  200285 (1/8)             0             0
   0.4  -2.5 MHz    F = 0      0 kHz      8             0             0             0             0             0
   0.5   +30 MHz  +29 MHz      0 kHz      4  123241 (4/4)             0  158271 (4/4)  229461 (4/4)  228750 (4/4)
   0.5   +30 MHz  +29 MHz    100 kHz      4  229641 (4/4)            18  228139 (4/4)  229139 (4/4)  229265 (4/4)
   0.5   +30 MHz  +33 MHz      0 kHz      4  130938 (4/4)             0  159271 (4/4)  159002 (4/4)  156925 (4/4)
   0.5   +30 MHz  +33 MHz    100 kHz      4  206753 (4/4)            17  205411 (4/4)  205590 (4/4)  206357 (4/4)
   0.5   -30 MHz  -29 MHz      0 kHz      4  228756 (4/4)             0  229106 (4/4)  229473 (4/4)  213257 (3/4)
   0.5   -30 MHz  -29 MHz    100 kHz      4  229127 (4/4)             3  204652 (4/4)  200305 (4/4)  228601 (4/4)
   0.5   -30 MHz  -33 MHz      0 kHz      4  157054 (4/4)             0  157313 (4/4)  157019 (4/4)  155350 (4/4)
   0.5   -30 MHz  -33 MHz    100 kHz      4  202925 (4/4)             3  204313 (4/4)  203559 (4/4)  190908 (4/4)
   0.5    +2 MHz    F = 0      0 kHz      4  123832 (4/4)             0  162046 (4/4)  153733 (4/4)  116661 (4/4)
   0.5    -2 MHz    F = 0      0 kHz      4  141408 (4/4)             0  144797 (4/4)  150975 (4/4)  167819 (4/4)
   ===  ========  =======  =========  =====  ============  ============  ============  ============  ============

At t = 0.4 rad, at every Jones phase and both signs:

- ``FREQ_INIT`` from 1 MHz short of the offset (29 MHz) to 3 MHz beyond it
  (33 MHz) acquired in all 80 runs without linewidth, and with 100 kHz at
  most 45 of 255,520 decisions were wrong (1.8e-4, against the criterion of
  3e-3). 2 MHz short and 4 MHz beyond failed in some runs at every Jones
  phase.
- From F = 0, 2 MHz acquired in all 80 runs. 2.5 MHz failed in one run
  (p = 1.5, +2.5 MHz, seed 503, wrong to the end), so the bound is 2 MHz.

At t = 0.5 rad only the Jones phase 0.7 acquired; at the other four 159 of
160 runs failed, with the window's presets and from F = 0 at 2 MHz. So the
specification gives these bounds for a turn of up to 0.4 rad. Turns
between 0.4 and 0.5 rad, other Jones phases and other noise levels were not
run. Four seeds at 0.5 rad, eight at 0.4.

Why a turn of 0.5 rad fails at most Jones phases, with or without a
frequency offset, was not looked into.

Command
-------

::

   python3 model/tolerance.py
   python3 model/tolerance.py --part tolerance --tolerance-seeds 32
   python3 model/tolerance.py --part window --jobs 8

For the figures before the mend, ``model/*.py`` and ``rtl/lgn_pkg.sv`` of
209fcf4 were written with ``git show`` into ``$OLD/model`` and ``$OLD/rtl``
(the model reads the package beside its own folder), and the same script ran
from the checkout of 26f6987::

   PYTHONPATH=$OLD/model:model python3 -P model/tolerance.py

``-P`` keeps the script's own folder off the module path, so that the older
model is imported. ``model/decisions.py`` comes from 26f6987,
because 209fcf4 has none. On four processes the default runs took 178 s
after and 162 s before, and the 32-seed runs 158 s and 153 s.

Not covered
-----------

- Gaps in ``eq_valid`` and half rate, where the mend changes the loop.
- Under a fixed polarization: turns between 0.4 and 0.5 rad, Jones phases
  other than the five in the table, linewidths other than 100 kHz, and the
  ends of the window on a finer step than 1 MHz.
- Linewidths other than 100 kHz, and acquisition with linewidth or more noise.
- Acquisition later than 5,000 cycles. Every run counted as not acquired
  still had wrong decisions in its last 30 blocks.
- Five seeds per acquisition row, so the rows at 27.5 MHz only show that
  the edge lies there.
