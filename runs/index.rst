Runs
====

One row for each run that decided something. Slack is the worst over the
corners of the run, at the slow corner for setup, in ps. A commit in
parentheses means the run was made on the working tree that became that
commit. Records of the runs are beside this table.

The history of this repository begins at e7b6344, which holds the working
tree of the earlier runs as it stood. Commits named in the rows and records
before the run "R18 and R19, rebuild" belong to an earlier history that
was not kept, so they can't be checked out. Every figure in the README comes
from a run of the present history.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area, cells
     - record
   * - first placement, 8 phases
     - (3fc4b7f)
     - tile
     - detailed placement
     - -21.1
     - -102.6
     - -11.3
     -
     -
     - 3,591 um2 synthesized, 25,598 cells
     - place-closure
   * - first placement
     - (3fc4b7f)
     - top
     - detailed placement
     - -1,158.1
     - -93,153.7
     - -8.5
     -
     -
     - 16,256 cells of its own
     - place-closure
   * - size sweep, 7 to 10 phases
     - (d416a2b)
     - tile
     - synthesis
     - -80 to -105
     -
     -
     -
     -
     - 23,293 to 27,822 cells
     - tile-size
   * - first whole sign-off, 8 phases
     - (d416a2b)
     - tile
     - sign-off
     - +29.7
     - 0
     - +7.0
     -
     - 0
     - 4,131 um2 of cells, 56.0%
     - tile-signoff
   * - placement closure
     - 48387ba
     - tile
     - detailed placement
     - +33.5
     - 0
     - +3.4
     -
     -
     - 27,787 cells placed
     - place-closure
   * - placement closure
     - 48387ba
     - top
     - detailed placement
     - +47.6
     - 0
     - +20.7
     -
     -
     - 31,871 cells placed
     - place-closure
   * - clock tree and layer adjustments
     - (f5ec6e8)
     - tile
     - global route
     - +24.3
     - 0
     - +10.0
     - 1 gcell edge
     -
     -
     - tile-cts, tile-route
   * - second and third whole sign-off
     - (f5ec6e8)
     - tile
     - sign-off
     - +20.8
     - 0
     - +9.9
     - 1 gcell edge
     - 0
     - 60.3%, IR 0.79%
     - tile-signoff
   * - first routed top (scratch)
     - (48387ba)
     - top
     - sign-off slack only
     - +1.4
     - 0
     - +7.2
     - 0
     - 0 (router)
     - 40,516 cells
     - top-route
   * - whole sign-off after the M5 straps
     - 48387ba
     - tile
     - sign-off
     - +15.3
     - 0
     - +9.1
     - 1 gcell edge
     - 0
     - 4,453 um2 of cells, 60.3%, IR 0.38%
     - tile-signoff
   * - whole sign-off, first
     - 4502f7d
     - top
     - sign-off, stopped
     -
     -
     -
     -
     -
     - structure failed on scan_out[131:128]
     - top-signoff
   * - whole sign-off, second
     - 4502f7d
     - top
     - sign-off
     - +64.0
     - 0
     - +1.8
     - 0
     - router 0
     - 16,768 own cells synthesized, IR 6.9% and 14.5%
     - top-signoff
   * - flat timing, both levels
     - 4502f7d
     - top and tiles
     - own flat check
     - +22.5
     - 0
     - +3.9
     -
     -
     - 75,131 registers, skew 68.5 ps, mean 584.4 ps
     - top-signoff
   * - R18 and R19, rebuild
     - a5ef122
     - tile
     - sign-off
     - +11.1
     - 0
     - +10.1
     - 0
     - 0
     - 26,187 cells synthesized, 57.8% routed, IR 0.45%
     - rebuild-r18-r19
   * - IR, earlier grid, new outline
     - (4e96f8a)
     - top
     - sign-off, ir alone
     -
     -
     -
     -
     -
     - 4.62% on VDD with the tiles drawing nothing
     - top-power-grid
   * - IR, dense straps, bumps on crossings
     - (4e96f8a)
     - top
     - sign-off, ir alone
     -
     -
     -
     -
     -
     - 2.26% VDD, 2.88% VSS
     - top-power-grid
   * - IR, M6 at 2.7 um
     - 4e96f8a
     - top
     - sign-off, ir alone
     -
     -
     -
     -
     -
     - 1.99% VDD, 2.01% VSS
     - top-power-grid
   * - port cells in the banks, trial
     - (95bce81)
     - top
     - own flat timing
     - +8.1
     -
     - -7.0
     -
     -
     - not adopted
     - flat-ports
   * - whole sign-off
     - 95bce81
     - top
     - sign-off
     - +37.1
     - 0
     - +8.4
     - 0
     - router 0
     - 18,083 own cells synthesized, 436,925 in all, IR 1.99% and 2.01%
     - top-power-grid
   * - flat timing, both levels
     - 95bce81
     - top and tiles
     - own flat check
     - -16.8
     -
     - +8.6
     -
     -
     - 75,131 registers
     - flat-ports
   * - latency in place, trim, port cells, first trial
     - (a7c1b79)
     - top and tiles
     - own flat check
     - +21.2
     - 0
     - -8.4
     - 0
     - router 0
     - 75,131 registers, mean insertion 604.8 ps
     - flat-ports
   * - latency in place, trim, port cells
     - a7c1b79
     - top and tiles
     - own flat check
     - +21.2
     - 0
     - +7.2
     - 0
     - router 0
     - 75,131 registers, mean insertion 593.2 ps, skew 40.0 ps
     - flat-ports
   * - timing and electrical sign-off checks of that build
     - a7c1b79
     - top
     - sign-off, slack and electrical only
     - +4.4
     - 0
     - +3.0
     - 0
     - router 0
     - 18,083 own cells synthesized
     - flat-ports
   * - CI in lanes of 8, 4, 2 and 1 threads
     - (70845db)
     - both
     - CI, every step passed
     -
     -
     -
     -
     -
     - 2,423 s wall
     - ci-time
   * - CI in lanes of 13, 1 and 1 threads
     - (70845db)
     - both
     - CI, every step passed
     -
     -
     -
     -
     -
     - 2,157 s wall, against 2,371 s before
     - ci-time
   * - release run, make signoff from a clean checkout
     - 01965c4
     - tile
     - sign-off, OPEN on control mutants
     - +11.1
     - 0
     - +10.1
     - 0
     - router 0, DRC and LVS clean
     - 26,187 synthesized, 30,339 placed, IR 0.45%
     - release-signoff
   * - release run, make signoff from a clean checkout
     - 01965c4
     - top
     - sign-off, OPEN on levels only
     - +4.4
     - 0
     - +3.0
     - 0
     - router 0, DRC and LVS clean
     - 18,083 own cells synthesized, 436,925 in all, IR 1.99% and 2.01%
     - release-signoff
   * - release run, own checks
     - 01965c4
     - top and tiles
     - own flat check, every own check passed
     - +21.2
     - 0
     - +7.2
     - 0
     -
     - 75,131 registers, mean insertion 593.2 ps, skew 40.0 ps
     - release-signoff
   * - CI at landing, from a clean clone
     - 9141ba8
     - both
     - CI, every step passed
     -
     -
     -
     -
     -
     - 1,723 s wall
     - ci-time
   * - control mutants of the tile, one proof each
     - (e15e9d8)
     - tile
     - RTL proofs, 7 of 8 differ at module and tile, 2 with no answer at the tile
     -
     -
     -
     -
     -
     - 1,200 s wall limit a proof
     - mutant-proofs
   * - tile bench at its own ports, function checks
     - (1925a44)
     - tile
     - sign-off design, bench, coverage and mutants passed (partial run)
     -
     -
     -
     -
     -
     - control mutants 16 of 20, all 29 of 30, lines and branches 100%
     - mutant-proofs
   * - release layout, global route again
     - 01965c4
     - top
     - global route, repair as released
     - -130.4
     - -4514.4
     - +10.1
     - 0
     -
     - 5,040 um2 own cells movable
     - top-repair
   * - repair without shrinking or threshold swaps
     - (de49e48)
     - top
     - sign-off slack, hold at FF missed
     - +56.4
     - 0
     - -4.3
     - 0
     -
     - 5,232 um2 own cells, flat hold +5.2
     - top-repair
   * - the same, eq_ hold margin 15 ps
     - (de49e48)
     - top
     - sign-off slack passed, own flat hold missed
     - +54.8
     - 0
     - +7.7
     - 0
     -
     - flat hold -6.4 at soft_valid
     - top-repair
   * - the same, port hold margin 15 ps
     - (de49e48)
     - top
     - own flat setup missed
     - -0.8 flat
     -
     - +7.2 flat
     - 0
     -
     - soft_data[346]
     - top-repair
   * - CI from a clean clone, beside the release's top sign-off
     - e14d542
     - both
     - CI, every step passed
     -
     -
     -
     -
     -
     - 1,982 s wall
     - ci-time
   * - release 1.0, make release from a clean checkout
     - de49e48
     - tile
     - sign-off under the release bars, FAIL on control mutants alone
     - +11.1
     - 0
     - +10.1
     - 0
     - router 0, DRC and LVS clean
     - layouts identical to 01965c4, control mutants 12 of 20
     - release-1.0
   * - release 1.0, make release from a clean checkout
     - de49e48
     - top
     - sign-off under the release bars, FAIL on levels alone
     - +4.4
     - 0
     - +3.0
     - 0
     - router 0, DRC and LVS clean
     - 436,925 cells, IR 1.99% and 2.01%, every own check and the hand-off SDC check passed
     - release-1.0
   * - tile function checks with the tile's own bench
     - 5ab5f20
     - tile
     - design, bench, coverage and mutants
     -
     -
     -
     -
     -
     - control mutants 16 of 20, all 29 of 30, coverage 100%
     - tile-bench
   * - make signoff, tile part, first try
     - 5ab5f20
     - tile
     - sign-off, FAIL on gate-level simulation (bench took the first edge as a reset edge), stopped
     -
     -
     -
     -
     -
     - gatesim 0 of 24
     - tile-bench
   * - make signoff with --record
     - 4381e93
     - tile, top
     - SIGNOFF PASS at both levels
     - +11.1, +4.4
     - 0
     - +10.1, +3.0
     - 0
     - 0 judged in the windows drawn
     - tile 21.93 mW, top 382.4 mW, 436,925 cells
     - release-1.1
   * - DRC alone, seeds 2 and 3
     - 1690559
     - tile, top
     - DRC of the release layouts
     -
     -
     -
     -
     - 0 judged
     - tile 71 of 98 windows covered over three draws, top 799 of 2,016
     - drc-seeds
   * - release 1.1, make release from a clean checkout
     - 1690559
     - tile, top
     - SIGNOFF PASS at the tile and the top under the release bars (the top's run killed once for memory and run again alone)
     - +11.1, +4.4
     - 0
     - +10.1, +3.0
     - 0
     - 0 judged in the windows drawn
     - layouts identical to release 1.0, every own check and the hand-off SDC check passed
     - release-1.1
   * - top, port windows from the flat reference and repair that only grows cells, first build
     - 961e7f7
     - top
     - sign-off --only timing
     - +7.5
     - 0
     - +12.1
     - 0
     - not run
     - tile unchanged; the router's extraction read the long buses 20 to 25 ps faster than sign-off's
     - top-port-windows
   * - top, extraction as sign-off's, input hold bound through sign-off's reference, priced setup repair on global routes, ECO that shrinks no cell
     - 3ac0b60
     - top
     - make signoff (top part run alone after the tile's), own checks
     - +38.1
     - 0
     - +7.8
     - 0
     - 0 judged in the 404 windows drawn
     - flat +21.2 / hold +7.8, port references within 0.6 ps of the flat check's
     - top-port-windows
   * - top, second start (placement seed 2), same flow
     - (3ac0b60)
     - top
     - sign-off --only timing
     - -1.5
     - -2.7
     - +4.3
     - 0
     - not run
     - eq_valid into a south-bank clock gate; 39.6 ps from the first start
     - top-port-windows
   * - tile, setup repair that only grows cells (trials, not taken)
     - (3ac0b60)
     - tile
     - sign-off --only timing
     - +14.5, +15.1
     - 0
     - +10.0
     - 0
     - not run
     - hold 0.1 ps under release 1.1's +10.1 ps
     - top-port-windows
   * - top target check, first run on the placed top, and CI's on the top's floorplan
     - 1d8cfcb
     - top
     - detailed placement; CI floorplan and power grid
     - not read
     -
     - not read
     -
     -
     - 18,099 cells synthesized; every rule passed (2,637 checks), CI's five rules passed (2,603)
     - top-targets
   * - loop tolerance and acquisition, before and after the phase-advance mend
     - 26f6987
     - model
     - reference model at full rate
     -
     -
     -
     -
     -
     - at most 8.6e-4 of decisions wrong at 30 MHz and 100 kHz; acquires 2.5 MHz from F = 0 and FREQ_INIT 2 MHz from a 30 MHz offset, for one slowly rotating polarization with PHASE_INIT at the carrier
     - loop-tolerance
   * - make signoff, loop phase advancing with the blocks (R24), top laid out again
     - 7ea9994
     - tile, top
     - sign-off of both levels
     - tile +11.1, top +52.7
     - 0
     - tile +10.1, top +4.3
     - not read
     - 0 in the windows drawn
     - top 18,150 cells synthesized, 5,210.9 um2 of its own
     - phase-advance
   * - loop window under fixed polarizations, PHASE_INIT at 0
     - (d8703e8)
     - model
     - reference model at full rate
     -
     -
     -
     -
     -
     - at t = 0.4 rad: FREQ_INIT from 1 MHz short to 3 MHz beyond a 30 MHz offset acquired in every run, at most 1.8e-4 wrong with 100 kHz; 2 MHz from F = 0 in every run, 2.5 MHz failed once in 40; at 0.5 rad one Jones phase of five acquired
     - loop-tolerance
   * - release 1.2, make release from a clean clone with the locked limits beside
     - 191c641
     - tile, top
     - sign-off of both levels under the release bars, own checks, target check, hand-off
     - tile +11.1, top +52.7
     - 0
     - tile +10.1, top +4.3
     - 0
     - 0 in the windows drawn
     - top 18,150 cells synthesized, 5,210.9 um2 of its own; SIGNOFF PASS at both levels, own checks 20 of 20
     - release-1.2
   * - top, second start (placement seed 2), same flow, release 1.2's tile
     - 191c641
     - top
     - sign-off --only timing
     - +50.9
     - 0
     - +7.4
     - 0
     - not run
     - 1.8 ps setup and 3.1 ps hold from the first start; the same figures at 7896fe2
     - release-1.2
