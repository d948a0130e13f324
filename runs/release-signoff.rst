Release run: make signoff from a clean checkout
===============================================

A clean clone of 01965c4 with an empty build folder and an empty HOME ran
``make signoff THREADS=8`` as one command. It synthesized and laid out the
tile and then the top, ECO stages included, ran the sign-off command with
``--record`` on the tile and then on the top, and then the own checks. The
layouts came out identical to the trial build of a7c1b79 (same clock tree
report, same tile summary, same timing), since every stage runs at a fixed
thread count.

Verdicts
--------

::

   SIGNOFF OPEN longan_tile (not signed off): 25 passed; open: mutants
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved
           equivalent, 1 set aside)
   SIGNOFF OPEN longan (not signed off): 27 passed; open: levels
   OPEN  levels       0 of 1 items passed
           fail longan_tile: build/signoff/longan_tile/report.json says OPEN

The tile's one open item is its control-logic mutants. The eight survivors
each change a clock gate's enable (reset term stuck or inverted, or the
enable stuck open), which no port of the tile shows, and they are the same
eight as before the clock-gate checks were added to tb/. That item stands in
``signoff/pending`` with its four attempts, and the top's levels check
follows from it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top (tiles by their views)
   * - setup WNS at SS
     - +11.1 ps (func)
     - +4.4 ps (func, ``u_broadcast.coef`` into ``u_tile_10``)
   * - hold WNS at FF
     - +10.1 ps (func and shift)
     - +5.7 ps (func, ``eq_data`` into the south bank), +3.0 ps (shift, ``scan_in`` into ``u_tile_10``)
   * - ``soft_`` outputs at SS and FF
     -
     - setup +92.8 ps, hold +67.8 ps
   * - static IR drop
     - 0.45%
     - 1.99% VDD, 2.01% VSS (490 bump points a rail)
   * - power at TT, workload
     - 21.98 mW
     - 383.2 mW (the tiles at their run's 21.98 mW each)
   * - clock latency and skew
     - 154.1 ps, 20.5 ps
     - 590.8 ps at the top's own registers, 41.5 ps, port registers within 27.3 ps
   * - cells
     - 26,187 synthesized, 30,339 placed
     - 18,083 synthesized, 38,817 placed, 436,925 in all levels
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Own checks
----------

Sixteen own checks, all passed (``own checks: 16 passed, 0 failed or
missing``):

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - flat timing, both modes, SS and FF
     - setup +21.2 ps (func SS, inside ``u_tile_4``), hold +7.2 ps (FF, ``soft_data[189]``), 166 drivers without parasitics
   * - clock of the top, flat
     - mean 593.2 ps (595 within 10), skew 40.0 ps, banks 11.9 and 17.7 ps
   * - clock of the tile
     - latest 170 ps, skew 22.7 ps
   * - utilization, channels
     - 57.79%, 11.98 um
   * - SLVT share
     - tile 18.1%, top 10.2%, all levels 17.51%
   * - clock gating
     - tile 98.74%, top 96.51%
   * - isolation
     - 0 toggles in the unselected lane's error unit, its input logic and both disabled rotators
   * - idle and half-rate power
     - tile 3.36% and 57.15%, whole block on one bench 3.67% and 58.15%, block as a sum 3.70% and 58.16%
   * - scan shift
     - 8 chains in the tile, 132 in the block, none failing
   * - four-state reset
     - 0 unknown control outputs

The flat check now also writes full port paths, and the block's Liberty
views were timed at their ports (``make view-ports``). Those two were run
afterwards on the same build with the scripts of de76a5f, together with a
second run of every own check, which gave the same figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 95bce81 (top) and a5ef122 (tile)
     - release run, 01965c4
   * - tile sign-off
     - OPEN, control mutants 12 of 20
     - OPEN, control mutants 12 of 20
   * - top sign-off
     - 27 passed, ir failed on stale open rows, levels OPEN
     - 27 passed, levels OPEN
   * - top setup and hold
     - +37.1 ps, +8.4 ps
     - +4.4 ps, +3.0 ps
   * - flat setup and hold
     - -16.8 ps (soft_data), +8.6 ps
     - +21.2 ps, +7.2 ps
   * - flat mean insertion delay and skew
     - 584.2 ps, 60.8 ps
     - 593.2 ps, 40.0 ps
   * - top IR drop, VDD and VSS
     - 1.99%, 2.01%
     - 1.99%, 2.01%
   * - block power, workload
     - 384.5 mW
     - 383.2 mW

Notes
-----

- The top's setup margin fell from +37.1 ps (95bce81) to +4.4 ps on the
  broadcast into the farthest tile. Repair on the global routes ended at
  -130.4 ps in the flow's own view, on a path inside ``u_matrix`` that it
  had rebuilt, where the earlier layout ended at +22.4 ps, and the ECO's
  repair on extracted wires closed the rest. The cause of the weaker repair
  at global route was not traced.
- The flat check and the top's own run disagree on the soft_ outputs by
  design: sign-off counts the budgets from a register of the top's own and
  the flat check from a tile register. Both meet.
- ``make signoff`` exited 0: the sign-off command ends with exit 0 on OPEN,
  where every miss stands on the open list, and the own checks all passed.
- Not run in this command: the hand-off (``make handoff``), the pictures and
  the Liberty view's port figures, which were made afterwards from the same
  build folder. The hand-off holds 24 files with their checksums: for each
  of the tile and the block the GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF at SS, TT and FF and the SDC of both modes, and the interface notes
  and the report, copied again after the report was written (c63085d).
