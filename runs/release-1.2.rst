Release 1.2
===========

Release 1.2 is not cut. This record gives what was run toward it, and why
the release run was not made.

Sign-off in the working tree
----------------------------

The working tree at 3ac0b60 (flow and own-check changes of 599b543 to
3ac0b60; RTL, models, test cases, benches and limits as in release 1.1, the
benches and limits as the lock holds them) was built from an empty build
folder at eight threads. ``make signoff`` ran the sign-off command with
``--record`` on the tile and printed::

   SIGNOFF PASS longan_tile: 27 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record

with ``lock`` passed (3 of 3 items). Its top run was stopped when the ECO
changed (3ac0b60), and the top's run was made again on the new layout with
the same command (``signoff run --record signoff/longan.toml``), followed by
``make -k own-checks``::

   SIGNOFF PASS longan: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record

with ``lock`` passed (3 of 3 items). The own checks printed
``own checks: 18 passed, 0 failed or missing`` (16 before, and the new
``net_parasitics_tile`` and ``net_parasitics_top``), with the block's idle
and half-rate power at 3.69% and 58.12% of full load (release 1.1: 3.70% and
58.16%).

Figures that moved against release 1.1
--------------------------------------

From ``runs/signoff.csv`` (written by these runs) and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 3ac0b60
     - why
   * - top setup at SS
     - +4.4 ps
     - +38.1 ps
     - port windows, extraction and repairs (runs record of the top's port windows)
   * - top hold at FF, func / shift
     - +5.7 / +3.0 ps
     - +7.8 / +7.8 ps
     - hold margins of 7 ps at the ports and in the ECO, on wires that sign-off reads alike
   * - top's own cell area
     - 5,082.6 um2
     - 5,294.1 um2 (+4.2%)
     - setup repair that grows cells, hold margins of 7 ps
   * - block power at TT on the workload
     - 382.4 mW
     - 383.8 mW
     - the top's larger cells; each tile counts with its own run's 21.93 mW
   * - top's static IR drop
     - 1.99% VDD, 2.01% VSS
     - 2.00% (the command's worst)
     - the top's new cells
   * - top's wire length
     - 2,018,040 um
     - 2,009,960 um
     - another routing of the top
   * - top's SLVT share (own check)
     - 10.2%
     - 7.1%
     - no threshold swaps on global routes; both levels 17.3% against 17.5%
   * - flat skew, insertion delay (own check)
     - 40.0 ps, 593.2 ps
     - 47.8 ps, 592.4 ps
     - another clock tree of the top
   * - port banks' spread (own check), south / north
     - 11.9 / 17.7 ps
     - 17.1 / 14.5 ps
     - as above
   * - flat ``soft_`` setup (own check)
     - +24.5 ps
     - +36.2 ps
     - port windows from both references

The tile's figures did not move: its layout was not changed, and the record
check compared its 16 figures with those of release 1.1.

Not run
-------

- ``make release`` from a clean clone. The top's record run ended late in
  the session, and a release run alone on the machine takes about three
  hours. The second start of the top's flow (placement seed 2) reads -1.5 ps
  of setup at SS against +38.1 ps; the cause is read in runs record "Top:
  port windows from the measured references, extraction as sign-off's, and
  repair that spends no met slack", and no mend was tried.
- The hand-off was not rebuilt, and its SDC check was not run on this
  layout.
- CI was not run on these commits. The own checks' self-tests were run
  (``make own-checks-selftest``: 12 faults caught, the new one among them).
