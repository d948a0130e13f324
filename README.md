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

The picture is drawn by `make pictures` from the routed top.

## Status

**Not signed off.** Release 1.0 (de49e48) fails under the release bars on
one item of each level: the tile's control-logic mutants, and the top's
levels check, which follows from the tile. Every other check of both levels
passes, and so do the own checks. The details, the open items and the runs
are in the section below.

## Release 1.0

Release 1.0 is commit de49e48. `make release` from a clean checkout of it,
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

The top's setup margin of +4.4 ps, against +37.1 ps at 95bce81, comes from
the setup repair on global routes, whose first sizing pass moves cells on
met paths to a slower threshold and then stops. Repair without shrinking or
threshold swaps gives +56 ps, but moves the port hold at FF beyond what the
flow's port windows estimate, so release 1.0 keeps the flow as it was
(`runs/top-repair.rst`).

The hand-off (`make handoff`) holds the views of both levels, the register
map and the report. Its SDC files state the port budgets' reference arrival
as figures per corner, so they read in a plain OpenSTA session.
`make check-handoff-sdc` timed each level from the hand-off's own files with
them and with the project's constraints, and every port group agreed within
0.001 ps (integration notes, port budgets).

CI passed from a clean clone with an empty HOME at e14d542 in 1,982 s,
while the release's sign-off of the top ran beside it, in three timed lanes
(`runs/ci-time.rst`). It was 1,723 s alone at 9141ba8. The aim of about 20
minutes is not met: the sign-off command's mutant analysis sets that length
on its own, and no step was dropped to shorten it.

The RTL was frozen after the first full pass of both levels, and changed
since only for design review findings R18 and R19 (the soft symbols' frame
at a quadrant step, and window terms of missing symbols), at f13a865. The
outline is frozen at 130.464 x 62.64 um for the tile and 622.08 x 311.04 um
(193,492 um2) for the top, and the locked limits hold it as a goal.

## Targets

Every figure is from release 1.0 (`make release` at de49e48) unless it
says otherwise. Its layouts are identical to those of the release run at
01965c4, and the figures of both runs agree.
Figures of the sign-off command come from its runs on the tile and on the
top (the tiles by their views), the others from the project's own checks
(`make own-checks`, `checks/`), which cover what the command does not
measure. The files under `tests/fixtures/` with DEF, SPEF and netlist
suffixes are small hand-written bad inputs for the own checks' self-tests,
not build products.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack >= 0 at 1,070 ps | tile +11.1 ps; top +4.4 ps (broadcast into tile 10); flat across both levels +21.2 ps, soft_ outputs +24.5 ps | tile and top sign-off; own flat timing | closed |
| hold at FF, 10 ps uncertainty | slack >= 0 | tile +10.1 ps; top +5.7 ps func, +3.0 ps shift; flat +7.2 ps in both modes | as above | closed |
| configuration clock | 250 MHz, 120 ps | met in the top's timing, crossings bounded at 1.0 ns | top sign-off | closed |
| port budgets | eq_ 480 ps in, soft_ 695 ps out, reg_ 2.0 ns | met at the top and flat, port registers within the sign-off's bound of their mean | top sign-off; own flat timing | closed |
| core skew, flat | <= 100 ps | 40.0 ps over 75,131 registers | own clock check | closed |
| mean insertion delay, flat | 595 ps | 593.2 ps at SS (tolerance 10 ps, Longan-PPT specification, insertion delay) | own clock check | closed |
| tile clock tree | <= 280 ps, skew <= 50 ps | 154.1 ps, 20.5 ps | tile sign-off | closed |
| port banks | within 25 ps of each bank's mean | south 11.9 ps, north 17.7 ps | own clock check | closed |
| tile utilization | 58% routed | 57.8% | tile sign-off, own check | closed |
| channels between tiles | <= 12 um | 11.98 um | own check | closed |
| routing layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | as set | routing checks of both sign-off runs | closed |
| static IR drop | 0.6% tile, 2.4% top | tile 0.45%; top 1.99% VDD, 2.01% VSS | tile and top sign-off | closed |
| SLVT share | <= 35% of cells | tile 18.1%, top 10.2%, both levels 17.5% | own check | closed |
| idle and half-rate power | <= 15% and <= 60% of full load, whole block | block 3.70% and 58.16% (sixteen tiles 3.36% and 57.15%, the top's own cells 6.8% and 67.6%) | own block power check | closed |
| flops behind clock gates | >= 92% | tile 98.74%, top 96.51% | own check | closed |
| operand isolation | no toggles in an unselected lane's error unit or a disabled phase | 0 in the unit, its input logic and both rotators | own check | closed |
| throughput | 16 symbols per cycle | 16.0 | bench workload in both sign-off runs | closed |
| loop latency | <= 26 cycles | 20 | specification, bench bit-exact against the model | closed |
| size | tile about 26,000, top about 14,000 of its own | tile 26,187; top 18,083 of its own synthesized, the plan's figure corrected by unit (Longan-PPT specification, size) | size check in both sign-off runs | closed |
| scan | 8 chains a tile, 3 + 1 in the top | 132 chains shift clean, 557 to 558 flops a tile chain | own scan shift check | closed |
| reset to a known state | no control output unknown | 0 unknown after reset | own four-state check | closed |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30, 16 of 20; tile 28 of 30, 12 of 20 by the block's bench (release bars), 29 of 30, 16 of 20 with the tile bench (ordinary bars, function checks at 1925a44) | both sign-off runs; tile function checks | open at a release (tile control) |
| DRC and LVS | clean | tile and top clean | both sign-off runs | closed |
| outline | tile <= 8,172.3 um2, top <= 193,491.8 um2 at 2:1 | 8,172.3 um2; 193,491.8 um2, 2.0 | goals of both sign-off runs | closed |

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes and register map, integration notes, power and timing report, verification, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the stimulus generator that writes `tests/cases/` |
| `tb/` | self-checking testbench, twelve runs, the tile bench at the tile's own ports, and the tile clock-gate checks of the project's own bench runs |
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
| `make ci` | the test command: cases current, the bump map current, model tests, the tile bench, sign-off of the design and bench with coverage and mutants, the tile's flow through placement with an equivalence proof of its placed netlist, early sign-off of both levels, the floorplan and scan target check, and the own checks' self-tests, in three lanes side by side with each step's time printed at the end (1,723 s at 9141ba8 alone, 1,982 s at e14d542 beside a sign-off run, `runs/ci-time.rst`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the tile and then the top with `--record`, and the own checks |
| `make handoff` | the views of the tile and the block (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner that reads without the sign-off command's SDC procedures), the register map and the report, into `build/handoff/` |
| `make release` | both levels from a clean checkout, the sign-off command under the release bars (`--release`) on the tile and then the top, the own checks and the hand-off with its SDC check |
| `make tile-bench`, `make mutant-proofs` | the tile bench at the tile's own ports; the proofs of the tile's surviving control mutants |
| `make tile-handoff`, `make top-gds`, `make top-views` | one level's layout and views |
| `make own-checks`, `make own-checks-report` | the own checks and their table |
| `make top-size` | the top's cells by unit, from a synthesis with its units kept whole |
| `make -f tb/bench.mk bench` | the twelve bench runs in Verilator |
