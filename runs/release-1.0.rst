Release 1.0
===========

Release 1.0 is commit de49e48. A clean clone of it with an empty build folder
and an empty HOME ran ``make release THREADS=8`` as one command. It
synthesized and laid out the tile and then the top, ECO stages included, ran
the sign-off command with ``--release`` on the tile, with the own checks and
the hand-off beside it, and then ran it with ``--release`` on the top, which
reads the tile's verdict. The tile's and the top's final DEF, the clock tree
report and every figure of the sign-off runs are identical to those of the
release run at 01965c4 (runs record "Release run: make signoff from a clean
checkout"), because the flow did not change between the two and every stage
runs at a fixed thread count.

Verdicts
--------

As printed by the sign-off command::

   SIGNOFF FAIL longan_tile (not signed off): 26 passed; failed: mutants;
       not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved
           equivalent, 1 set aside)
   SIGNOFF FAIL longan (not signed off): 28 passed; failed: levels;
       not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  levels       0 of 1 items passed
           fail longan_tile: build/signoff/longan_tile/report.json says FAIL

A release run fails on any open item, and both levels failed on one item
each. Nothing else failed. The record checks passed (the tile's 18 figures
and the top's 20 within 2% of ``runs/signoff.csv``). ``make release`` ran for 10,500 s and exited
non-zero, as it must with a failed verdict, after the hand-off was built.

The tile fails on its control-logic mutants. At a release only the design's
own bench counts, which for the tile is the block's bench, and it catches
12 of 20 there. The tile bench at the tile's own ports catches four of the
eight survivors (93, 99, 100 and 110), and with it the tile's function
checks pass in ordinary runs (16 of 20, runs record "Control mutants of the
tile by equivalence proof"), but it is an extra bench and does not count
here. The top fails on its levels check alone, because the tile's report
says FAIL.

Own checks and hand-off
-----------------------

All own checks passed. The hand-off holds 32 files, with an SDC for each
level, mode and corner that states the reference arrivals as figures.
``make check-handoff-sdc`` timed each level in clean OpenSTA sessions from
the hand-off's own netlist, SPEF and Liberty files and the kit's libraries,
once with the project's constraints and the sign-off command's procedures and once with
the hand-off SDC, at SS and FF in both modes (worst slack in ps with the
project's constraints, then with the hand-off SDC)::

   ok   longan_tile func SS input_in       setup     12.931     12.931
   ok   longan func SS input_eq       setup     71.401     71.401
   ok   longan func FF input_eq       hold       7.079      7.079
   ...
   handoff_sdc: 8 cases, 0 figures failed

Every port group agreed within 0.001 ps. The TT files were written but not
timed. The check's self-test, which moves one arrival by 20 ps and feeds it
a file that still sources those procedures, was run on the layouts of 01965c4 and
failed on both, as it must.

Figures
-------

The figures equal those of the release run at 01965c4, which the README's
target table gives with their sources. A few from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup WNS at SS
     - +11.1 ps
     - +4.4 ps (func, broadcast into ``u_tile_10``)
   * - hold WNS at FF
     - +10.1 ps
     - +5.7 ps func, +3.0 ps shift
   * - static IR drop
     - 0.45%
     - 1.99% VDD, 2.01% VSS
   * - power at TT, workload
     - 21.98 mW
     - 383.2 mW (each tile at its run's 21.98 mW)
   * - flat setup and hold at FF (own check)
     - +21.2 ps, +7.2 ps
     -
   * - mean insertion delay and skew, flat (own check)
     - 593.2 ps, 40.0 ps
     -

Not run
-------

No ordinary whole sign-off run of both levels was made at de49e48, so no
ordinary verdict of the top with the tile bench counted is on record. The
tile's function checks with the tile bench were run alone at 1925a44
(``--only design,bench,coverage,mutants``), and every other check of the
tile passed in this release run.
