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

**Not signed off.** Both levels are routed, have a GDS and have had a whole
run of the sign-off command in both modes on the present layouts. The tile
passes 25 of its 26 checks and is OPEN on its control-logic mutants alone
(12 of 20 caught, 14 needed). The top passes 27 checks, among them timing
at every corner in both modes, gate-level simulation, equivalence, coverage,
mutants, crossings, clocks, DRC and LVS. In that run its static IR drop
read 1.99% and 2.01% against its 2.4%, but the check failed on two rows of
the open list that no longer applied; a run of that check alone after the
rows were removed says PASS (`--only ir` on the tree of a8a2034, layout of
95bce81). The top's levels check stays OPEN while the tile is. The own flat
timing of both levels meets hold and every setup path but the soft-symbol
outputs, which miss by 16.8 ps (`runs/flat-ports.rst`). The block holds 436,925 cells and draws 384.5 mW at the
typical corner on the workload. Open items stand in `signoff/pending` with
their figures.

The RTL was frozen after the first full pass of both levels, and changed
since only for design review findings R18 and R19 (the soft symbols' frame
at a quadrant step, and window terms of missing symbols), at f13a865. The
outline is frozen at 130.464 x 62.64 um for the tile and 622.08 x 311.04 um
(193,492 um2) for the top.

## Targets

Figures are from the sign-off command (`signoff run`) unless the source
names one of the project's own checks (`make own-checks`, `checks/`), which
cover what the command does not measure. The tile's whole run was made on
the tree of a5ef122 and the top's at 95bce81; the own checks ran on those
layouts. Runs are described in `runs/`. The files under `tests/fixtures/`
with DEF, SPEF and netlist suffixes are small hand-written bad inputs for
the own checks' self-tests, not build products.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack >= 0 at 1,070 ps | tile +11.1 ps; top +37.1 ps (tiles by their views); flat across both levels -16.8 ps on the soft_ outputs, every other path met | tile and top whole runs; own flat timing | closed at each level; open flat, on the soft_ outputs (runs/flat-ports.rst) |
| hold at FF, 10 ps uncertainty | slack >= 0 | tile +10.1 ps; top +8.4 ps in both modes; flat +8.6 ps | as above | closed |
| configuration clock | 250 MHz, 120 ps | met within the top's slack above, crossings bounded at 1.0 ns | top whole run | closed |
| port budgets | eq_ 480 ps in, soft_ 695 ps out, reg_ 2.0 ns | met in the top's run, port registers within 23.1 ps of their mean; flat: see setup | top whole run | closed at the top's level |
| core skew, flat | <= 100 ps | 60.8 ps over 75,131 registers | own clock check | closed |
| mean insertion delay, flat | 595 ps | 584.2 ps at SS | own clock check | closed within the check's 25 ps |
| tile clock tree | <= 280 ps, skew <= 50 ps | 154.1 ps, 20.5 ps | tile whole run | closed |
| port banks | within 25 ps of each bank's mean | south 9.6 ps, north 18.0 ps | own clock check | closed |
| tile utilization | 58% routed | 57.8% | tile whole run, own check | closed |
| channels between tiles | <= 12 um | 11.98 um | own check | closed |
| routing layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | as set | target check in CI at 95bce81; routing in both whole runs | closed |
| static IR drop | 0.6% tile, 2.4% top | tile 0.45%; top 1.99% VDD, 2.01% VSS | tile whole run; top whole run and its IR check alone after a8a2034 | closed |
| SLVT share | <= 35% of cells | tile 18.1%, top 9.9%, both levels 17.5% | own check | closed |
| idle and half-rate power | <= 15% and <= 60% of full load | tiles 3.36% and 57.15%; the top's own cells 3.66% and 58.13% | own power check | closed |
| flops behind clock gates | >= 92% | tile 98.74%, top 96.51% | own check | closed |
| operand isolation | no toggles in an unselected lane's error unit or a disabled phase | 0 in the unit, its input logic and both rotators | own check | closed |
| throughput | 16 symbols per cycle | 16.0 | bench workload in both whole runs | closed |
| loop latency | <= 26 cycles | 20 | specification, bench bit-exact against the model | closed |
| size | tile about 26,000, top about 14,000 of its own | tile 26,187; top 18,083 of its own synthesized | size check in both whole runs | closed |
| scan | 8 chains a tile, 3 + 1 in the top | 132 chains shift clean, 557 to 558 flops a tile chain | own scan shift check | closed |
| reset to a known state | no control output unknown | 0 unknown after reset | own four-state check | closed |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30, 16 of 20; tile 28 of 30, 12 of 20 | whole runs | open (tile control) |
| DRC and LVS | clean | tile and top clean | whole runs | closed |

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes and register map, integration notes, verification, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the stimulus generator that writes `tests/cases/` |
| `tb/` | self-checking testbench, twelve runs |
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
| `make ci` | the test command: cases current, the bump map current, model tests, sign-off of the design and bench with coverage and mutants, the tile's flow through placement with an equivalence proof of its placed netlist, early sign-off of both levels, the floorplan and scan target check, and the own checks' self-tests, in three lanes side by side with each step's time printed at the end (2,157 s in `runs/ci-time.rst`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the tile and then the top with `--record`, and the own checks |
| `make handoff` | the views of the tile and the block (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode), the register map and the report, into `build/handoff/` |
| `make release` | `make signoff`, then `make handoff` |
| `make tile-handoff`, `make top-gds`, `make top-views` | one level's layout and views |
| `make own-checks`, `make own-checks-report` | the own checks and their table |
| `make top-size` | the top's cells by unit, from a synthesis with its units kept whole |
| `make -f tb/bench.mk bench` | the twelve bench runs in Verilator |
