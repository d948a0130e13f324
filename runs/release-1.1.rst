Release 1.1
===========

Release 1.1 is commit 1690559. It keeps the RTL, the layout scripts and the
limits of release 1.0, and signs the tile off by a bench of its own at the
tile's ports (runs record "Tile bench at its own ports"). A clean clone of
1690559 with an empty build folder and an empty HOME ran
``make release THREADS=8`` as one command. It synthesized and laid out the
tile and then the top, recorded the tile bench's traces from the block's
bench, ran the sign-off command with ``--release`` on the tile, with the own
checks and the hand-off beside it, and then on the top, which reads the
tile's verdict. The clone had no folder of locked limits beside it, so the
lock check had nothing to compare.

Before it, ``make signoff`` (ordinary runs with ``--record``) on the
working tree's build at 4381e93 wrote the figures that the release compares
against:

.. code-block:: text

   SIGNOFF PASS longan_tile: 27 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record

The release was cut once the tile's part of that run had been recorded, and
the top's part ran beside the release, so the top's figures in
``runs/signoff.csv`` at 1690559 are those of release 1.0. The one top
figure that moved, the power, moved by 0.2% (below), well inside the record
check's 2%.

Verdicts
--------

As printed by the sign-off command under the release bars:

.. code-block:: text

   SIGNOFF PASS longan_tile: 27 passed; not applicable: lock, frozen, macros,
       antenna, rebuilt, levels, faults
   SIGNOFF PASS longan: 29 passed; not applicable: lock, frozen, antenna,
       rebuilt, faults

The top's sign-off under the release bars, the last step of
``make release``, was killed by the kernel's out-of-memory killer after its
first checks (design, bench, coverage, gatesim, rtl, placement and others)
had passed. It held 11 GB while the ordinary top sign-off of
``make signoff`` and two DRC seed runs shared the machine's 47 GB::

   PASS  placement    4 of 4 items passed, 680 s
   Killed
   make: *** [Makefile:497: release] Error 1

It was started again alone at 06:47 in the same clone, on the same build,
with the same command (``signoff run --release signoff/longan.toml``, empty
HOME). It passed every check in 6,333 s, among them levels (the tile's
release report says PASS) and record (20 of 20 figures within the record
check's bounds), and printed the top's verdict above. Its figures equal
those of ``make signoff`` at 4381e93.

Both record checks passed (16 of 16 items at the tile, 20 of 20 at the top). The own checks passed
(``own checks: 16 passed, 0 failed or missing``), the hand-off holds 32
files, and its SDC check passed (``handoff_sdc: 8 cases, 0 figures
failed``). ``make release`` exited 2 after 6,913 s, at the killed step.
The hand-off's copy of the report is that of 1690559, written before these
verdicts; the report in the repository gives them.

Layouts
-------

The layouts are identical to release 1.0's. We compared the release
clone's build with the build of release 1.0 file by file with SHA-256: the
final DEF, database, netlist and SPEF of both levels and the Liberty views
are byte for byte the same. The GDS files differ only in the date fields of
their library and structure records (one BGNLIB and 203 BGNSTR records in
the tile, one and 451 in the top, out of 4.8 and 25.3 million records), and
KLayout's layout comparison finds their content identical. The layout
picture was not redrawn.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - why
   * - tile ``bench_symbols_per_cycle``
     - 16
     - 1
     - the tile's own throughput, from its own bench, in place of the block's
   * - tile ``bench_cycles``
     - 2,500
     - 2,499
     - the tile bench replays the 2,499 lines that the recorder writes, one a falling edge
   * - tile ``bench_steady_from_ns``, ``bench_steady_to_ns``
     - 31.6, 2,675.5
     - not printed
     - the tile bench measures its throughput from its first to its last output symbol
   * - tile power
     - 21.98 mW
     - 21.93 mW
     - the same inputs as tile 0 in the block's run, but the replay adds 16 idle cycles at its end and drives the first cycles' unknown input bits as 0, which we take to be the cause (not traced further)
   * - top power
     - 383.2 mW
     - 382.4 mW
     - each of the sixteen tiles counts with the tile run's power
   * - tile control mutants
     - 12 of 20
     - 16 of 20
     - the tile's own bench, which sees the tile's outputs while a valid is low and after a reset
   * - tile mutants, all modules
     - 28 of 30
     - 29 of 30
     - as above

Every timing, IR-drop, size and layout figure is unchanged.

Not run or not judged
---------------------

- The lock check was N/A in the clean clone. It passed in the working tree
  (``make signoff`` at 4381e93).
- The sign-off command's own notes on the scope of DRC, LVS, the RTL
  comparison and power stand as in the report (scope of the sign-off
  checks). DRC with two more seeds per level is recorded in runs record
  "DRC windows by seed".
