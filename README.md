# Longan-PPT

Longan-PPT is one subcarrier's joint polarization and carrier-phase tracker
for a 400G DP-16QAM coherent DSP, hardened as an ASAP7 macro at 935 MHz.
Sixteen identical tiles each take one dual-polarization symbol per cycle,
apply a shared special-unitary 2x2 matrix and the common phase, search nine
test phases over a five-symbol window that reaches into the neighbouring
tiles, and emit the winning rotated symbol as a 6-bit soft symbol. A control
top reduces the tiles' gradients, updates the matrix and a second-order
phase loop, and broadcasts the new coefficients, closing the loop in 20
cycles. Configuration and status sit behind a request/acknowledge register
port on a separate 250 MHz clock. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![The routed top: sixteen tiles in ring order, the control column on the west edge](doc/top.png)

The picture is drawn by `make pictures` from the routed top at 7ea9994.

## Status

**Release 1.2 is commit 191c641. `make release` from a clean clone of it
gives `SIGNOFF PASS longan_tile: 28 passed` and `SIGNOFF PASS longan: 30
passed` under the release bars**, with the lock check comparing the locked
limits, every own check passing (20 of 20), the target check passing on both
placed levels, and the hand-off's SDC check passing (8 cases, 0 figures
failed) (`runs/release-1.2.rst`). A second start of the top from placement
seed 2 reads +50.9 ps of setup at SS and +7.4 ps of hold at FF in the
sign-off command's timing checks, 1.8 ps and 3.1 ps from the release's.
`signoff/pending` holds no row.

## Release 1.2

What changed against release 1.1:


- **Loop phase (R24, RTL).** After a gap in `eq_valid` at a residual offset
  the decisions went wrong (131 of 1,280 after a 3-cycle gap at 30 MHz),
  because P advanced by the frequency only on loop updates, 18 cycles after
  their blocks. P now advances by rnd(F, 8) once for each valid block as the
  tiles take it and by rnd(G_p, KP) on an update, and the sine stage adds
  the advance of the block in the south bank, so each block is rotated with
  the advance of every valid block before it. A model test (gaps of 3 and 40
  cycles, random gaps and a change to half rate, at +30 and -30 MHz) and the
  bench case `gaps` (30 MHz, after lock a 3- and a 40-cycle gap, then random
  bursts) fail before the change and pass after it. The loop latency stays
  at 20 cycles and the phase accumulate at one cycle. With F preset, at
  most 18 of 127,744 decisions are wrong at +30 or -30 MHz with 100 kHz of
  linewidth (the specification's bound is 3e-3). Under a fixed
  polarization turned by up to 0.4 rad, with `PHASE_INIT` at 0, the loop
  acquires up to 2 MHz from F = 0, and at 30 MHz needs `FREQ_INIT` from
  1 MHz short of the offset to 3 MHz beyond it (`runs/loop-tolerance.rst`).
- **Top flow.** Port windows from the layout's own references, setup repair
  on global routes that only grows cells, ECO repairs that never shrink a
  cell and keep 35 ps of setup in hold repair, and extraction as sign-off
  extracts (`runs/top-port-windows.rst`).
- **Target check of the top.** CI holds the top's floorplan (pins, layers,
  keep-outs, tile places and orientations, settings against the
  specification), and `make signoff` and `make release` run every rule on
  both placed levels (`runs/top-targets.rst`).
- **Own check `net_parasitics`.** Every loaded net of each level's routed
  netlist must have parasitics in that level's SPEF at every corner.

| figure | release 1.1 | release 1.2 (`make release` at 191c641) |
|---|---|---|
| top sign-off, setup at SS | +4.4 ps | +52.7 ps (inside the matrix update) |
| top sign-off, hold at FF, func / shift | +5.7 / +3.0 ps | +4.3 / +4.3 ps (`eq_data[306]` into the south bank) |
| tile sign-off, setup / hold | +11.1 / +10.1 ps | +11.1 / +10.1 ps |
| own flat timing, setup at SS / hold at FF, func and shift | +21.2 / +7.2, +7.2 ps | +21.2 / +9.8, +8.4 ps |
| top's own cells synthesized, cell area | 18,083, 5,082.6 um2 | 18,150, 5,210.9 um2 |
| own checks | 16 of 16 | 20 of 20 (`net_parasitics` of both levels, `handshake`, `reset_timing` added) |
| block power at TT on the workload | 382.4 mW | 382.9 mW |
| block idle and half-rate power | 3.70%, 58.16% | 3.77%, 58.20% |

Open, and why:

- **Mutant survivors.** Top: 14 and 117 (a reset term of the broadcast's
  clock gate), 22 (a rotated bit in tile 14's search), 101 and 102 (a
  tile's clock-gate enables); tile: 94, 102, 104, 107 in control logic and
  5 over all modules. No better test was written for them yet.
- CI takes longer than the aim of about 20 minutes: `.ci/run` passed
  from a clean clone of 191c641 with an empty HOME in 2,264 s (14 steps,
  beside a timing run of the top on three threads), and at 7ea9994 alone in
  1,573 s; the sign-off command's mutant analysis sets the length
  (`runs/ci-time.rst`).

## Release 1.1

Release 1.1 is commit 1690559. It changes no RTL, layout script or limit of
release 1.0. The tile is now signed off by a bench of its own at its ports
(`tb/tile_tb.sv`), as a hard macro handed to chip integration would be. The
bench replays the traffic that the block's bench gives tiles 0 and 15 in
each of its twelve runs, and compares every output in every cycle in which
its valid is high with a tile model built on the reference model's
arithmetic (`model/tile.py`). Two more runs test the tile's output rules at
random. The block's bench stays the top's bench (verification notes, tile
bench). `make release` from a clean checkout of 1690559, with an empty
build folder and an empty HOME, built both levels from the RTL to GDS, ran
the sign-off command under the release bars on the tile and then on the
top, the own checks, and the hand-off with its SDC check
(`runs/release-1.1.rst`).

| level | verdict under `--release`, as printed | note |
|---|---|---|
| `longan_tile` | SIGNOFF PASS longan_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults | the tile's own bench |
| `longan` | SIGNOFF PASS longan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults | the first run was killed for memory beside other runs; this verdict is from the same command run again alone on the same build |

Every own check passed (16 of 16), the hand-off holds 32 files and its SDC
check passed (8 cases, 0 figures failed). The layouts are identical to
release 1.0's: DEF, database, netlist, SPEF and Liberty files byte for byte,
the GDS files in content, differing only in their date fields.

Before the release, `make signoff` (ordinary runs with `--record`) gave
`SIGNOFF PASS longan_tile: 27 passed` at 4381e93 and `SIGNOFF PASS longan: 29 passed` after it, with every own check passing (16 of 16). With
the tile's own bench alone the tile catches 29 of 30 mutants over all
modules and 16 of 20 in control logic (bars 26 and 14), where the block's
bench caught 28 and 12, and coverage stays at 100% of lines and branches
(`runs/tile-bench.rst`). The four control survivors (94, 102, 104, 107) each
change the reset term of a clock gate's enable. Mutant 94 changes only a
distance field that the specification leaves undefined, and 102, 104 and 107
change registers that are loaded again before any output uses them, by
reading of the RTL (`runs/mutant-proofs.rst`).

What the sign-off checks leave out, as the command prints it:

- DRC runs the deck on windows that a seed draws: 36 of the tile's 98 and
  404 of the top's 2,016 at the default draw. Two more draws on each level
  found no violation in a judged rule; the three draws together covered
  71 of the tile's windows and 799 of the top's (`runs/drc-seeds.rst`). Markers in the rules that
  stock blocks also break are not judged.
- LVS on ASAP7 traces the GDS's metal and vias to the cells' pins and
  extracts no device, and at the top it does not look inside the tile.
- The RTL comparison runs with `scan_en` = 0 only. 1,101 of the tile's
  13,717 compare points and 483 of the top's 22,139 rest on 64 random runs
  of 20,000 cycles, not on a proof.
- Power leaves glitches out, since its activity comes from a simulation
  without cell delays.

The own timing checks now pass a driver without parasitics only when its net
has no load, and fail on any other. On the release layouts the 166 such
drivers in flat timing are all unused carry outputs of full adders (10 in
each tile and 6 in the top), and none has a load. A probe on a hand-written
netlist showed that the timing tool's report can leave out a loaded driver
whose wire is missing on the tile's side while the top's wire from the tile
pin reaches the load, so such a gap would not be counted (report, flat
timing).

Still open, though no check fails on them:

- The tile bench replays tiles 0 and 15 only, under the lane masks of the
  block's runs.
- 27 of the tile's 98 DRC windows and 1,217 of the top's 2,016 were in none
  of the three draws.
- The flat timing check's count of drivers without parasitics can miss one
  whose wire is missing on the tile's side (above). Since then the own check
  `net_parasitics` reads every loaded net against its level's SPEF (Release
  1.2 above).
- CI takes about 37 minutes against an aim of about 20.

The top's setup margin of +4.4 ps, against +37.1 ps at 95bce81, comes from
the setup repair on global routes, whose first sizing pass moves cells on
met paths to a slower threshold and then stops. Repair without shrinking or
threshold swaps gives +56 ps, but moves the port hold at FF beyond what the
flow's port windows estimate, so releases 1.0 and 1.1 keep the flow as it was
(`runs/top-repair.rst`).

The hand-off (`make handoff`) holds the views of both levels, the register
map and the report. Its SDC files state the port budgets' reference arrival
as figures per corner, so they read in a plain OpenSTA session.
`make check-handoff-sdc` timed each level from the hand-off's own files with
them and with the project's constraints, and every port group agreed within
0.001 ps (integration notes, port budgets).

CI passed from a clean clone with an empty HOME at 853f398 in 2,211 s,
now with the function checks of both levels, while the release's sign-off
of the top ran beside it, in three timed lanes (`runs/ci-time.rst`). It was
1,982 s at e14d542 with the top's function checks alone. The aim of about 20
minutes is not met: the sign-off command's mutant analysis sets that length
on its own, and no step was dropped to shorten it.

The RTL was frozen after the first full pass of both levels, and changed
since only for design review findings R18 and R19 (the soft symbols' frame
at a quadrant step, and window terms of missing symbols), at f13a865. The
outline is frozen at 130.464 x 62.64 um for the tile and 622.08 x 311.04 um
(193,492 um2) for the top, and the locked limits hold it as a goal.

## Release 1.0

This section stands as it was written for release 1.0, which release 1.1
follows. Release 1.0 is commit de49e48. `make release` from a clean checkout of it,
with an empty build folder and an empty HOME, built both levels from the RTL
to GDS, ran the sign-off command under the release bars (`--release`) on the
tile and then on the top, the own checks, and the hand-off with its SDC
check (`runs/release-1.0.rst`). The layouts are identical, file for file, to
those of the earlier release run at 01965c4 (`runs/release-signoff.rst`), so
every layout and timing figure below holds for both.

| level | verdict under `--release`, as printed | what failed |
|---|---|---|
| `longan_tile` | SIGNOFF FAIL (not signed off): 26 passed; failed: mutants | control draw: 12 of 20 caught (60%, bar 70%) by the block's bench, which alone counts at a release |
| `longan` | SIGNOFF FAIL (not signed off): 28 passed; failed: levels | levels: the tile's report says FAIL |

Closed: every other check of both levels, among them timing at every corner
in both modes, static IR drop, gate-level simulation, equivalence, coverage,
the draw of all mutants, crossings, DRC and LVS, the record of figures, and
every own check, flat timing of both levels included. The block holds
436,925 cells and draws 383.2 mW at the typical corner on the workload.

Open, with its reason:

- **Tile control mutants at a release.** The eight control mutants that
  survive the block's bench each change a clock gate's enable. The
  equivalence checker shows each of them changing an output of its own
  module, and six of them changing an output of the tile (five with
  `scan_en` held low), always a data bit while its valid is low or right
  after a reset, which the block's ports never show. A bench of the tile at
  its own ports, written from rules that the interface notes now state for
  the tile's outputs, catches four of them (93, 99, 100, 110; `tb/tile_tb.sv`,
  `runs/mutant-proofs.rst`). The other four change only values that the
  specification leaves undefined (94), values that are overwritten before an
  output uses them (102, 104, 107, by reading of the RTL), or got no answer
  from the checker at the tile in 1,200 s (102, 107). The tile bench is an
  extra bench of the tile's sign-off configuration, so it counts in ordinary
  runs, where the tile's function checks pass (control 16 of 20, all 29 of
  30, coverage 100%), but not at a release. For that reason
  `signoff/pending` holds no row, and no row starts with `tool:`. No ordinary
  whole sign-off run of both levels was made at de49e48.
- **The top's levels check** fails only because the tile's release report
  says FAIL.

## Targets

Every figure is from release 1.2, `make release` at 191c641 and the own
checks of that run (`runs/release-1.2.rst`), unless it names another run.
Figures of the sign-off command come from its runs on the tile and on the
top (the tiles by their views), the others from the project's own checks
(`make own-checks`, `checks/`), which cover what the command does not
measure. The files under `tests/fixtures/` with DEF, SPEF and netlist
suffixes are small hand-written bad inputs for the own checks' self-tests,
and the JSON files are small sets of layout facts with one fault each for
the target check's self-test, not build products.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack >= 0 at 1,070 ps | tile +11.1 ps; top +52.7 ps (inside the matrix update); flat across both levels +21.2 ps | tile and top sign-off; own flat timing | closed |
| hold at FF, 10 ps uncertainty | slack >= 0 | tile +10.1 ps; top +4.3 ps in func and shift (`eq_data[306]` into the south bank); flat +9.8 ps func, +8.4 ps shift | as above | closed |
| configuration clock | 250 MHz, 120 ps | met in the top's timing, crossings bounded at 1.0 ns | top sign-off | closed |
| port budgets | eq_ 480 ps in, soft_ 695 ps out, reg_ 2.0 ns | met at the top and flat, port registers within the sign-off's bound of their mean | top sign-off; own flat timing | closed |
| core skew, flat | <= 100 ps | 44.8 ps over 75,131 registers | own clock check | closed |
| mean insertion delay, flat | 595 ps | 593.7 ps at SS (tolerance 10 ps, Longan-PPT specification, insertion delay) | own clock check | closed |
| tile clock tree | <= 280 ps, skew <= 50 ps | 170.0 ps, 22.7 ps | own tile clock check | closed |
| port banks | within 25 ps of each bank's mean | south 583.0 to 602.0 ps about a mean of 594.4 ps, north 582.8 to 611.8 ps about 594.1 ps (at most 17.7 ps off) | own clock check | closed |
| tile utilization | 58% routed | 57.8% | tile sign-off, own check | closed |
| channels between tiles | <= 12 um | 11.98 um | own check | closed |
| routing layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | as set | routing checks of both sign-off runs; target check of both levels | closed |
| static IR drop | 0.6% tile, 2.4% top | tile 0.45%; top 2.00% | tile and top sign-off | closed |
| SLVT share | <= 35% of cells | tile 18.1%, top 10.5%, both levels 17.5% | own check | closed |
| idle and half-rate power | <= 15% and <= 60% of full load, whole block | block 3.77% and 58.20% (a tile 3.36% and 57.14%, the top 3.74% and 58.19%), zero-delay activity, so glitch power left out | own block power check | closed |
| flops behind clock gates | >= 92% | tile 98.74%, top 96.51% | own check | closed |
| operand isolation | no toggles in an unselected lane's error unit or a disabled phase | 0 in the unit, its input logic and both rotators | own check | closed |
| throughput | 16 symbols per cycle | 16 on the block's bench, 1 a tile on the tile's bench | bench workload of each sign-off run | closed |
| loop latency | <= 26 cycles | 20 | specification, bench bit-exact against the model | closed |
| size | tile about 26,000, top about 14,000 of its own | tile 26,187; top 18,150 of its own synthesized (18,083 before R24), the plan's figure of 18,100 corrected by unit (Longan-PPT specification, size) | size check in both sign-off runs | closed |
| scan | 8 chains a tile, 3 + 1 in the top | 132 chains shift clean, 557 to 558 flops a tile chain | own scan shift check | closed |
| reset to a known state | no control output unknown | 0 unknown after reset; both resets' edges at the ports and the register port's commit and snapshot bounds asserted on the RTL, 0 misses | own checks `reset_x`, `reset_timing`, `handshake` | closed |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30, 17 of 20 by the block's bench (sign-off's bench and mutants on the cases of 894f075; 27 of 30 at 7ea9994, before the case `zeros` caught survivor 12); tile 29 of 30, 16 of 20 by its own bench. Survivors at the top: 14 and 117 (a reset term of the broadcast's clock gate), 22 (a rotated bit in tile 14's search), 101 and 102 (a tile's clock-gate enables) | both sign-off runs | closed, survivors listed |
| DRC and LVS | clean | 0 violations in the windows drawn: tile 36 of 98 windows, top 404 of 2,016 at the default draw; two more draws a level on the layouts of release 1.1 (`runs/drc-seeds.rst`); markers in rules that stock blocks also break are not judged. LVS traces metal and vias to the cells' pins, extracts no device (no ASAP7 deck), and does not look inside the tile at the top | both sign-off runs; DRC seed runs | closed within that scope |
| equivalence to the RTL | proved | proved with `scan_en` = 0, scan outputs not compared; 1,101 of the tile's 13,717 and 85 of the top's 22,139 compare points rest on 64 random runs of 20,000 cycles, not on a proof | rtl and equiv checks of both sign-off runs | closed within that scope |
| outline | tile <= 8,172.3 um2, top <= 193,491.8 um2 at 2:1 | 8,172.3 um2; 193,491.8 um2, 2.0 | goals of both sign-off runs | closed |
| pin sides | `eq_` south, `soft_` north, register port and both clocks west | every one of the top's 1,247 pins on its planned edge and layer on the placed top, 2,637 checks of the top and 1,981 of the tile passed (`make check-targets` in `make signoff`; CI on the top's floorplan, `runs/top-targets.rst`) | target check | closed |

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes and register map, integration notes, power and timing report, verification, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, the stimulus generator that writes `tests/cases/`, and the tile model that writes the tile bench's expected outputs into the build |
| `tb/` | self-checking testbench of the block, twelve runs; the tile's own testbench, which replays the block's traffic at the tile's ports against the tile model, twelve runs; the tile clock-gate checks of the project's own bench runs |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | layout scripts, one per stage, and the settings of each level |
| `checks/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | table of runs (`runs/index.rst`) and a record of each run that decided something |
| `tools/` | everything that names a particular tool: synthesis script, make rules, hooks and versions |

## Building

The project needs the installed EDA tools listed in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: cases current, the bump map current, model tests, sign-off of the design and bench with coverage and mutants on both levels (the tile's bench traces are built first), the tile's flow through placement with an equivalence proof of its placed netlist, early sign-off of both levels, the target check (every rule on the placed tile; on the top, pins, layers, keep-outs, tile places and orientations and the settings against the specification, on a floorplan with its power grid built from the CI netlist around an abstract of the placed tile, `runs/top-targets.rst`), its self-tests on a tile and a top fixture, and the own checks' self-tests, in three lanes side by side with each step's time printed at the end (1,573 s at 7ea9994, `runs/ci-time.rst`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the tile and then the top with `--record`, the own checks, and every rule of the target check on both placed levels (`make check-targets`), which adds the top's utilization, cells clear of the tiles' halo, regions, scan chains and synchronizers to what CI checks |
| `make handoff` | the views of the tile and the block (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner that reads without the sign-off command's SDC procedures), the register map and the report, into `build/handoff/` |
| `make release` | both levels from a clean checkout, the sign-off command under the release bars (`--release`) on the tile and then the top, the own checks, the target check of both placed levels, and the hand-off with its SDC check |
| `make tile-traces`, `make tile-bench`, `make mutant-proofs` | the tile bench's traces (the block's bench recorded at tiles 0 and 15, expected outputs from the tile model); the tile bench in Verilator; the proofs of the tile's surviving control mutants |
| `make tile-handoff`, `make top-gds`, `make top-views` | one level's layout and views |
| `make own-checks`, `make own-checks-report` | the own checks and their table |
| `make top-size` | the top's cells by unit, from a synthesis with its units kept whole |
| `make -f tb/bench.mk bench` | the twelve bench runs in Verilator |
