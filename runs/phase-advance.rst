Phase advance with the blocks
=============================

After a gap in ``eq_valid`` at a residual carrier offset the decisions went
wrong. At 30 MHz, three invalid cycles after lock made 131 of the next 1,280
decisions wrong, and a change from full to half rate made the loop slip a
quarter turn. The loop phase P moved by rnd(F, 8) only on a loop update, 18
cycles after the block that the update's gradients came from had entered
the tiles. During a gap the updates of the blocks still in flight kept
advancing P while no symbol passed, so the first block after the gap was
rotated up to 19 blocks of the offset too far. The reference model gave the
same soft symbols, so the specification was at fault (design review R24).

Change
------

P now advances by rnd(F, 8) at each edge at which the tiles take a valid
block, and by rnd(G_p, KP) on an update. The sine stage takes P plus the
advance of the block that the south bank holds, so the set that rotates a
block holds the advance of every valid block before it, whatever the gaps.
The window wrap shifts by the difference of these phases. F has a clock
gate of its own and loads on updates only. ``CTRL.FREEZE`` holds the
advance as well as the updates. The loop latency stays at 20 cycles and the
phase accumulate at one cycle (specification, phase).

The adder of the advance lies between P and the sine stage's register and
takes the south bank's registered valid, so ``eq_valid``, with its 480 ps of
input delay, gains no load.

Tests
-----

The model test of R24 (``model/test_gaps.py``) and the bench case ``gaps``
fail on the model before the change and pass after it:

.. list-table::
   :header-rows: 1

   * - stream after 1,500 locked cycles
     - wrong before, +30 / -30 MHz
     - wrong after
   * - 3-cycle gap
     - 126 / 119 of 21,824
     - 0
   * - 40-cycle gap
     - 512 / 513 of 20,640
     - 0
   * - 10% of the cycles invalid at random
     - 1,406 / 1,430 of 57,376
     - 0
   * - full rate to half rate
     - slips a quarter turn
     - 0
   * - bench case ``gaps`` (3- and 40-cycle gap, random bursts, +30 MHz)
     - 17,549 of 39,072, the case is not written
     - 0, bit-exact on the RTL

Every case was written again from the model, and the block's bench passes
bit-exact in all twelve runs. A first form of the case ran as a thirteenth
case joined to ``offset`` in one run, which needed a change to the block's
testbench. The sign-off command's lock check failed on that change, so the
case replaced the old content of ``gaps``, whose random bursts and holes it
keeps after the two gaps. The figures of the test-phase step were measured
again on the mended loop (runs record "Loop tolerance and acquisition").

Layout
------

The build folder was empty at the start. The tile was built first, from
sources whose tile netlist is the same. After the RTL change its synthesis
ran again and gave the same netlist, so no later stage of the tile was
redone, and its timing figures equal release 1.1's. The top was synthesized
and laid out again with the flow of 3ac0b60 and no change of settings. Its
synthesis gave 18,150 cells of its own, 67 more than before, and the
router's ECO ended at +37.0 ps of setup against the flow's port windows.
``make signoff`` at 7ea9994 found every stage current by the content of its
inputs and ran the sign-off command on both levels, the own checks and the
target check.

Sign-off
--------

``make signoff`` printed::

   SIGNOFF PASS longan_tile: 27 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
   own checks: 18 passed, 0 failed or missing
   check_targets longan_tile: 1981 passed, 0 failed
   check_targets longan: 2637 passed, 0 failed

with ``lock`` passed at both levels. The worst setup path of the top at SS
is now inside the matrix update (``u_matrix.squares[17]`` to
``u_matrix.correction[1][9]``, +52.7 ps). The worst hold path at FF is
``eq_data[306]`` into the south bank's lane 9 (+4.3 ps, func and shift).

.. list-table::
   :header-rows: 1

   * - figure
     - 3ac0b60 (before R24)
     - 7ea9994
   * - top setup at SS
     - +38.1 ps
     - +52.7 ps
   * - top hold at FF, func / shift
     - +7.8 / +7.8 ps
     - +4.3 / +4.3 ps
   * - flat setup at SS / hold at FF, func and shift
     - +21.2 / +7.8, +7.8 ps
     - +21.2 / +9.8, +8.4 ps
   * - flat skew and mean insertion delay at SS
     - 47.8 ps, 592.4 ps
     - 44.8 ps, 593.7 ps
   * - top's own cells synthesized, cell area after layout
     - 18,083, 5,294.1 um2
     - 18,150, 5,210.9 um2
   * - block power at TT on the workload
     - 383.8 mW
     - 382.9 mW
   * - block idle and half-rate power
     - 3.69%, 58.12%
     - 3.77%, 58.20%
   * - SLVT share, top and both levels
     - 7.1%, 17.3%
     - 10.5%, 17.5%

The figures of 3ac0b60 are from its ``make signoff`` (runs record "Release
1.2"). The rise of 0.08 points in half-rate power was not traced to its
cells.

Mutants
-------

The top's sign-off caught 27 of 30 mutants over all modules and 17 of 20 in
control logic (bars 26 and 14). One survivor lay in a unit that R24 touched:
12, the sine stage's angle bit 1 stuck at 0, which delays a quadrant step
only where the applied angle is exactly 0x2802. The case ``zeros`` now also
loads the loop phase at 0x2802 with the loop frozen. A copy of the RTL with
that change fails the new case (``soft_qjump expected 1 seen 0`` at cycle
174) and passes the old one. ``signoff run --only bench,mutants`` on the RTL and cases of 894f075
then read 28 of 30 and 17 of 20 at the top, and 29 of 30 and 16 of 20 at
the tile on its own bench with the traces made again. The other survivors
at the top (14, 22, 101, 102 and 117) change a clock gate's reset term or
enable, or one rotated bit in tile 14's search, and have no better test yet.

Not run
-------

- No second start of the top from another placement seed on this RTL.
- ``make release`` from a clean clone.
