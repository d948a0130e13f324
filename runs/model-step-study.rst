Test-phase step study
=====================

The phase search has eight test phases at 1/64 turn around the loop phase,
from -4 to +3 steps. We ran the bit-exact model with Wiener phase noise at
100 and 200 kHz combined linewidth and with 0, 10 and 30 MHz carrier offset,
to see whether that span holds the carrier while the loop lags behind it.
Every run is at full rate with additive noise of 3 input units per component,
a slowly rotating polarization and the default gains (``GAIN`` =
0x0F07_0303). The loop is preset near its steady state through ``FREQ_INIT``
and ``PHASE_INIT`` with ``RELOAD``, as in the offset run of the bench. Each
row sums three seeds of 4,000 cycles and drops the first 300 blocks.

Results
-------

The winner columns give the share of eligible symbols, over all sixteen tiles,
won by each offset in steps. Edge hits are winners at -4 or +3. The error is
the rms difference between the carrier in the middle of a block and the loop
phase that rotated it, taken modulo a quarter turn, in steps. A slip is a
change of the quarter turn that the loop phase is locked to.

=========  ======  ===  ===  ====  ====  ====  ====  ====  ====  =========  =====  =========
linewidth  offset   -4   -3    -2    -1    +0    +1    +2    +3  edge hits  slips  error rms
=========  ======  ===  ===  ====  ====  ====  ====  ====  ====  =========  =====  =========
  100 kHz   0 MHz  0.8  4.0  10.9  20.3  26.8  23.1  10.6   3.6       4.37      0       1.43
  100 kHz  10 MHz  0.7  3.6  10.4  19.9  26.5  23.2  11.8   3.9       4.60      0       1.42
  100 kHz  30 MHz  0.9  3.6  10.0  18.2  25.0  23.1  13.0   6.2       7.13      0       1.42
  200 kHz   0 MHz  4.7  6.7  12.1  16.0  19.3  18.6  12.7  10.0      14.65      0       2.00
  200 kHz  10 MHz  3.8  6.9  11.7  16.0  19.2  18.6  13.9   9.8      13.67      0       2.00
  200 kHz  30 MHz  4.0  5.9  11.4  15.1  18.5  19.8  13.2  12.2      16.13      0       2.01
=========  ======  ===  ===  ====  ====  ====  ====  ====  ====  =========  =====  =========

Discussion
----------

At 100 kHz the winners stay within two steps of the loop phase for about 90%
of the symbols, edge hits stay below 8% and no run slipped. The loop phase error of
1.4 steps (8 degrees) agrees with the 7.6 degrees that the specification
derives for the loop delay, so the step of 1/64 turn holds the tolerated
linewidth and offset.

At 200 kHz the winners spread over the whole span and 14 to 16% of them sit on
an edge, although no run slipped within 11,000 blocks per row. We read that
as the limit of the step at eight phases. A 30 MHz offset adds about 3% of
edge hits at +3, because the window across one block then covers 10.8 degrees.

The loop gain, not the delay alone, sets the error. We repeated the runs at
two seeds of 3,000 cycles with other gains:

- ``KP`` = 6 raises the edge hits at 100 kHz to 12%, and ``KP`` = 8 to 7%.
- ``KI`` = 14 gives 5% and ``KI`` = 16 gives 2.6% at 100 kHz (12% at 200 kHz).

The defaults are near the best of these, with ``KI`` = 16 slightly better
than the default 15.

Nine phases
-----------

After the first synthesis the number of test phases was set to nine (run
record on the tile's size), which adds an offset of +4 steps. We repeated the
study with the same command on commit d416a2b:

=========  ======  ===  ===  ====  ====  ====  ====  ====  ===  ===  =========  =====  =========
linewidth  offset   -4   -3    -2    -1    +0    +1    +2   +3   +4  edge hits  slips  error rms
=========  ======  ===  ===  ====  ====  ====  ====  ====  ===  ===  =========  =====  =========
  100 kHz   0 MHz  0.8  4.0  10.9  20.3  26.8  23.0  10.6  3.0  0.5       1.32      0       1.42
  100 kHz  10 MHz  0.7  3.6  10.4  19.9  26.4  23.2  11.6  3.5  0.7       1.38      0       1.42
  100 kHz  30 MHz  1.0  3.6  10.0  18.2  25.0  22.4  13.8  4.8  1.3       2.33      0       1.42
  200 kHz   0 MHz  4.8  6.7  12.1  16.0  19.2  18.5  12.7  6.4  3.6       8.42      0       2.01
  200 kHz  10 MHz  4.1  6.9  11.7  15.8  19.2  18.5  13.0  7.2  3.7       7.77      0       2.00
  200 kHz  30 MHz  4.1  6.0  11.6  15.1  18.4  18.0  14.5  7.4  4.9       9.03      0       2.00
=========  ======  ===  ===  ====  ====  ====  ====  ====  ===  ===  =========  =====  =========

The edge hits at 100 kHz fall from 4 to 7% to 1.3 to 2.3%, because the
positive side of the span no longer ends at +3 steps. The tolerated
linewidth stays at 100 kHz: at 200 kHz 8 to 9% of the winners still sit on
an edge.

Not covered
-----------

- The model has the planned loop latency of 20 cycles, not the 26 that the
  requirements allow. Stages added at timing closure will widen the spread.
- Slips were counted over about 67,000 blocks in all, which bounds the slip
  rate only roughly.
- Symbol error rates after differential quadrant decoding were not computed.

Command
-------

::

   python3 model/study.py --cycles 4000 --seeds 3

The gain trials add ``--cycles 3000 --seeds 2 --gain 0x0F060303`` (and
0x0F080303, 0x0E070303, 0x10070303). The run takes 35 s on four processes.
