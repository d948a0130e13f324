Target check of the top
=======================

The target check (``flow/check_targets.py``) holds a placed level to its
settings, but only the tile's ran. ``make top-check-targets`` existed and no
target depended on it, so neither CI nor ``make signoff`` nor ``make release``
held the top's pin edges and layers, the sixteen tiles' places and
orientations, its keep-outs or its four chains to the plan, and the check's
rules on tiles, regions and synchronizers had never run on a design.

What changed
------------

- The rules are named (utilization, pins, layers, keepouts, halo, regions,
  macros, scan, synchronizers, plan), ``--rules`` picks some, and the output
  gives a line for each rule run and names the rules not run.
- A rule on cell positions (utilization, halo, regions) stops the check
  with "cannot judge" on a database with unplaced cells. On the CI floorplan
  the old check passed utilization at 5.3% of synthesized area, and the halo
  with only the tap cells placed.
- The plan rule holds the settings to the specification: pin sides per bus
  (``eq_`` south, ``soft_`` north, register port, clocks and resets west, scan
  east at the top), the tile ring and the seven mirrored tiles, signal layers
  up to M7 (tile M5) with M8 and M9 for power, the tile's 58% utilization
  and the chains on each clock.
- The synchronizer rule looks for every first stage in the design rather than
  only those met in a chain, and a level with chains on two clocks must have
  some. Regions are compared by name with the settings, and a database with no
  supply wires fails the layers rule.
- CI builds the top's floorplan and power grid on its CI netlist around an
  abstract of the placed tile (``make ci-top-targets``, step ``top_targets``)
  and runs pins, layers, keepouts, macros and plan there. The abstract of the
  placed tile is the same file, byte for byte, as the routed tile's
  ``views/longan_tile.lef`` of 3f2d16c. ``make check-targets`` runs every rule
  on both placed levels, and ``make signoff`` and ``make release`` run it and
  fail with it.
- The top's synthesis and early sign-off moved from the checks lane to the
  tile's lane, now ``ci-lane-layout``, since the top's floorplan needs the
  placed tile and two lanes must never stamp the same inputs at once.
- ``make check-targets-selftest`` also runs on ``targets_tile_not_mirrored.json``,
  the placed top's facts cut to a few pins and flops a chain, with tile 5 in
  R0. It must fail on that alone, with every rule run.

.. list-table::
   :header-rows: 1

   * - level
     - where
     - before
     - after
   * - tile
     - CI
     - every rule
     - every rule
   * - top
     - CI
     - none
     - pins, layers, keepouts, macros, plan, on the floorplan with its grid
   * - tile and top
     - make signoff, make release
     - none
     - every rule on the placed databases
   * - top
     - self-test
     - none
     - tile 5 unmirrored, caught

Placed top
----------

The top was built through detailed placement at 1d8cfcb with
``make THREADS=4 top-check-targets`` (27 s from synthesis), from a copy of the
routed tile of 3f2d16c, whose layout scripts this change leaves alone. The old
check read ``check_targets longan: 2594 passed, 0 failed`` on it, and the new one
passes every rule:

::

   check_targets longan: utilization       1 passed, 0 failed
   check_targets longan: pins           2495 passed, 0 failed
   check_targets longan: layers           14 passed, 0 failed
   check_targets longan: keepouts          5 passed, 0 failed
   check_targets longan: halo              1 passed, 0 failed
   check_targets longan: regions           7 passed, 0 failed
   check_targets longan: macros           49 passed, 0 failed
   check_targets longan: scan             17 passed, 0 failed
   check_targets longan: synchronizers     8 passed, 0 failed
   check_targets longan: plan             40 passed, 0 failed
   check_targets longan: on 6_detail_place, not run: none
   check_targets longan: 2637 passed, 0 failed

The 1,247 pins stand 513 on the south edge and 386 on the north on M7, and
83 on the west and 265 on the east on M6. The chains hold 1,262, 1,263 and
1,262 flops on ``clk`` and 285 on ``cfg_clk``, which are all 4,072 flops, and
each of the seven synchronizers' first stages is followed by its second.
The regions hold 2,908, 635 and 508 cells with none outside, the cells stand
1.08 um from the tiles (halo 1.08 um), and the top's own cells fill 8.5% of
the core outside the tiles. The tile's check on its placed database read
``check_targets longan_tile: 1981 passed, 0 failed``.

CI
--

The layout lane ran alone with ``make ci-lane-layout`` at 1d8cfcb on one
thread, with the tile already placed and its placed netlist already proved
(so ``tile_place`` and ``tile_proof`` took 0 and 1 s), while the machine was
lightly loaded:

::

   tile_place 1 0 0 0
   tile_proof 1 0 1 0
   target_check 1 1 2 0
   top_synthesis 1 2 6 0
   top_targets 1 6 10 0
   early_tile 1 10 191 0
   early_top 1 191 298 0

The addition is ``top_targets``, 4 s here and 3 s in a run on the tree just
before the commit, each building the abstract, the floorplan and the grid
from nothing. The two steps that moved from the checks lane took 13 to 18 s
and 222 to 305 s in CI's earlier runs (``runs/ci-time.rst``), so this lane
would end by about 1,100 s there, against 630 to 887 s before, and the
function lane's 1,723 to 2,211 s still sets CI's length. The step's output:

::

   check_targets longan: pins           2495 passed, 0 failed
   check_targets longan: layers           14 passed, 0 failed
   check_targets longan: keepouts          5 passed, 0 failed
   check_targets longan: macros           49 passed, 0 failed
   check_targets longan: plan             40 passed, 0 failed
   check_targets longan: on 2_pdn, not run: utilization halo regions scan synchronizers
   check_targets longan: 2603 passed, 0 failed
   ci-top-targets: the rules not run here need the placed top, and make check-targets runs them in make signoff and make release

Not checked
-----------

- ``make signoff`` and ``make release`` were not run. Their recipes were read
  and run ``make -k check-targets`` after the own checks, and
  ``make check-targets`` passed on its own on the build above.
- ``make ci`` was not run whole, so the function lane and the checks lane
  were not timed with this change.
- The channel widths are not part of this check. The own channels check
  measures them on the routed top.
- The specification gives no utilization for the top, so its cells are held
  only to the setting (58%).
- The CI floorplan's cells come from the CI netlist, synthesized without the
  tile's timing (17,899 cells against the real netlist's 18,099), so CI can't
  judge the top's placement, which is why those rules wait for the placed top.
