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
run of the sign-off command in both modes. The tile passes 25 of its 26
checks, all but its control-logic mutants. The top passes 27 checks, among
them timing at every corner in both modes, gate-level simulation,
equivalence, coverage, mutants, crossings, clocks, DRC and LVS, and fails
the static IR drop (6.9% and 14.5% against its 2.4%) and the levels check,
which waits for the tile's run to pass (`runs/top-signoff.rst`). Flat timing
across both levels meets setup and hold. The block holds 437,515 cells in
all, and draws 384 mW at the typical corner on the workload. The RTL is frozen at commit 8fa49f1;
later RTL changes need a reason from a report, a review or a failing test.
Each open item stands in `signoff/pending` with its figure.

## Targets

Figures are from the sign-off command (`signoff run`) unless the source
names one of the project's own checks (`make own-checks`, `checks/`), which
cover what the command does not measure. Runs are described in `runs/`.
The files under `tests/fixtures/` with DEF, SPEF and netlist suffixes are
small hand-written bad inputs for the own checks' self-tests, not build
products.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack >= 0 at 1,070 ps | tile +15.3 ps; top +64.0 ps (tiles by their views); flat across both levels +22.5 ps | tile whole run at 48387ba; top whole run at 4502f7d (layout of 811c241); own flat timing on the top of 811c241 | closed |
| hold at FF, 10 ps uncertainty | slack >= 0 | tile +9.1 ps; top +6.1 ps in func, +1.8 ps in shift; flat +3.9 ps | as above | closed |
| configuration clock | 250 MHz, 120 ps | met within the +64.0 ps above, crossings bounded at 1.0 ns | top whole run | closed |
| port budgets | eq_ 480 ps in, soft_ 695 ps out, reg_ 2.0 ns | slack met on every port path; port registers within 52.4 ps of their mean (sign-off allows 53.5) | top whole run | closed |
| core skew, flat | <= 100 ps | 68.5 ps over 75,131 registers | own flat timing, top of 811c241 | closed |
| mean insertion delay, flat | 595 ps | 584.4 ps at SS | own flat timing, top of 811c241 | closed within the own check's 25 ps |
| tile clock tree | <= 280 ps, skew <= 50 ps | 152.5 ps, 16.3 ps | tile whole run at 48387ba | closed |
| port banks | within 25 ps of each bank's mean | south 14.3 ps, north 53.5 ps | own clock check, top of 811c241 | open (north) |
| tile utilization | 58% routed | 60.3% | tile whole run at 48387ba, own check | open, outline for 58% derived |
| channels between tiles | <= 12 um | 11.98 um | own check, top of 811c241 | closed |
| routing layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | as set | target check in CI at de5d988; sign-off routing in both whole runs | closed |
| static IR drop | 0.6% tile, 2.4% top | tile 0.38%; top 6.9% VDD, 14.5% VSS | whole runs | open (top) |
| SLVT share | <= 35% of cells | tile 18.6%, top 11.9%, both levels 18.1% | own check on the layouts of 48387ba and 811c241 | closed |
| idle and half-rate power | <= 15% and <= 60% of full load | 3.6% and 54.6% (all 16 tiles, routed tile netlist, TT) | own power check at 7cd3b24 | closed for the tiles; the top's own cells not yet simulated |
| flops behind clock gates | >= 92% | tile 98.7%, top 98.0% | own check on the netlists of 48387ba | closed |
| operand isolation | no toggles in an unselected lane's error unit or a disabled phase | 0 in the unit and both rotators; 2 on one enable net | own check at 7cd3b24 | open |
| throughput | 16 symbols per cycle | 16.0 | bench workload in both whole runs | closed |
| loop latency | <= 26 cycles | 20 | specification, bench bit-exact against the model | closed |
| size | tile about 26,000, top about 14,000 of its own | tile 26,307; top 16,768 of its own synthesized | size check in both whole runs | closed |
| scan | 8 chains a tile, 3 + 1 in the top | 132 chains shift clean, 557 to 558 flops a tile chain | own scan shift check on the netlists of 48387ba | closed |
| reset to a known state | no control output unknown | 0 unknown after reset | own four-state check at 43856ab | closed |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30, 16 of 20; tile 27 of 30, 12 of 20 | CI run; tile whole run at 48387ba | open (tile control) |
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
| `make ci` | the test command (about 30 minutes at 8 threads): cases current, model tests, sign-off of the design and bench with coverage and mutants, the tile's flow through placement with an equivalence proof of its placed netlist, early sign-off of both levels, the floorplan and scan target check, and the own checks' self-tests |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the tile and then the top, and the own checks |
| `make tile-handoff`, `make top-gds` | one level's layout and views |
| `make own-checks`, `make own-checks-report` | the own checks and their table |
| `make -f tb/bench.mk bench` | the twelve bench runs in Verilator |
