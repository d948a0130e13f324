Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below has its failing case, the fix now in the specification, and the test
or run that covers it. A finding whose run is not possible yet stays open
with the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 25 25 10

   * - ID
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A two-cycle Newton normalization inside the matrix recurrence allows an update only every third cycle, and outside it the loop runs away above \|a\|^2 + \|b\|^2 = 3.
     - One-cycle accumulate, with the correction -kappa e a / 2 from the state two cycles older, e clipped to [-1/2, 1], kappa = 1/4.
     - Model test at input scales 0.95, 1.00 (noise) and 1.05, asserting 1 - 2^-6 <= \|a\|^2 + \|b\|^2 <= 1 + 2^-6 on every set after convergence; bench ``workload`` and ``saturation``.
     - closed: model test of the norm at the three scales passes, and the bench runs pass at 17be813
   * - R2
     - high
     - 8 phases at 1/256 turn span +-4.9 degrees, and laser noise over the loop delay has sigma about 6.5 degrees at 100 kHz.
     - Tolerated linewidth and offset stated; step fixed from a model run over the 26-cycle worst case, 1/64 turn.
     - Model study at 100 and 200 kHz and 0, 10 and 30 MHz (winner histogram, edge hits, slips); bench ``offset``.
     - closed: study at eight and nine phases, no slips, 1.3 to 2.3% edge hits at 100 kHz (run record of the step study)
   * - R3
     - high
     - Rotating by the in-quadrant phase alone makes a carrier at 0x3FA5 turn the frame every few tens of cycles.
     - Full-circle cos and sin from the quarter-wave table; a frame quadrant Q with hysteresis at +-(1/8 + 1/32) turn.
     - Model test and bench ``quadrant``: no flag in 10,000 cycles at 0x3FA5, one flag per quarter turn at 20 MHz.
     - closed: model test and bench quadrant pass at 17be813
   * - R4
     - medium
     - At 10 MHz the wrapped window terms come from another coefficient set and pull the argmin by a step; at half rate the previous block's terms were zeroed.
     - Wrapped vectors shifted by the loop phase's change in whole steps, vacated entries not valid; the wrap register holds the last valid block.
     - Model test at 10 MHz without noise against a one-phase search; bench ``offset`` and ``half``.
     - closed: bench offset and half pass; at 10 MHz the whole-step shift matches a one-phase search on tiles 0, 1, 14 and 15 only 85% of the time (99% at 30 MHz), with decisions unharmed
   * - R5
     - low
     - A table of sin(i/64 quarter turn) has no entry 64, so phase 0 gives cos = sin = 0.
     - Entries at sin((i + 1/2) quarter turn / 64), cosine read at 63 - i.
     - Model test at 0x0000, 0x00FF, 0x3F00 and 0x3FFF; the same phases in bench ``zeros``.
     - closed: model test and bench zeros pass at 17be813
   * - R6
     - high
     - Clock gates enabled by valid alone keep reset from the loop state when ``eq_valid`` is low, and a random start with \|a\|^2 + \|b\|^2 >= 5 never recovers.
     - Reset loads the loop and coefficient registers at both levels with every gate open, held at least 8 cycles; the clipped correction of R1.
     - Four-state simulation with ``eq_valid`` low through reset; model random-start test; bench ``core_reset`` at both parities; the tile clock-gate checks in tb/ (every gate open in every reset cycle, reset values loaded).
     - closed: own four-state check reads no unknown control output or loop state after reset (RTL of f13a865); model random-start test and bench core_reset pass; the clock-gate checks pass in all twelve runs and fail on a reset term stuck at 0 or inverted (005a4c5); the tile bench at the tile's own ports checks that a long reset leaves every output set by the held inputs alone, and catches the surviving mutants 99, 100 and 110 that leave a register out of the reset flush (1925a44)
   * - R7
     - high
     - After a mask change, lanes and test phases were used before their first fresh values arrived.
     - Enables sampled with the symbol and carried; reduction by the carried ``grad_valid``; a phase counts only where all five terms had it enabled.
     - Bench ``masks`` (0x1111 to 0x3333, 0xFF to 0x7F to 0xFF), bit-exact against the model.
     - closed: bench masks passes at 17be813
   * - R8
     - high
     - A quadrant change delayed by a fixed latency can land on an invalid output cycle and be lost.
     - Q travels with the valid bits; the flag is raised on the first valid output in the new quadrant.
     - Bench ``half``, ``gaps`` and ``core_reset`` (both parities).
     - closed: bench half, gaps and core_reset pass at 17be813
   * - R9
     - medium
     - A toggle handshake reset on one side only loads or skips shadows by the parity of earlier commits, and a write after a commit could be swept into it.
     - Four-phase handshake, each side cleared by the other's synchronized reset, a sticky ``DEFAULTS`` bit, and ``reg_ack`` after the core's load.
     - Bench ``core_reset`` and ``cfg_reset`` after odd and even commits; bench ``regs`` with a write right after a commit.
     - closed: bench core_reset (commits in reset, odd and even counts), cfg_reset and regs pass at 17be813
   * - R10
     - medium
     - With ties to the lowest index, a block of valid zeros gives a constant phase kick that ramps the frequency.
     - Offsets that include zero, ties to the smallest offset.
     - Model test and bench ``zeros``: 2,000 cycles of zeros, then 16QAM.
     - closed: model test and bench zeros pass at 17be813
   * - R11
     - medium
     - The tiles left reset two edges after the top, so the south bank accepted symbols that the tiles then cleared.
     - One path of equal depth from the synchronizer to every core register; first accepted edge stated.
     - Bench ``core_reset`` with ``eq_valid`` high across the release.
     - closed: bench core_reset checks the first accepted edge at 17be813
   * - R12
     - medium
     - Clock gating alone left the error unit and disabled rotators toggling.
     - Error-unit input registers enabled by valid and the lane's enable; AND gates on each rotator's input.
     - Per-net toggle counts from the workload on the routed netlist.
     - closed: on the routed tile the error unit, its input logic and both disabled phases' rotators read 0 toggles (own isolation check, release run at 01965c4)
   * - R13
     - high
     - A tile sized at 58% of its synthesized area lands at 62 to 71% after the clock tree and repair.
     - Size from the routed area (x 1.2 / 0.58) and freeze the outline from the first routed tile.
     - First routed tile's utilization.
     - closed: at nine phases the first outline routed at 60.3%; the frozen 130.464 x 62.64 um outline routes at 57.8% (tile sign-off, release run at 01965c4)
   * - R14
     - medium
     - The 595 ps insertion delay was not split, and a stock tile tree can reach 480 ps.
     - Tile tree at most 280 ps, skew 50 ps in the tile and 50 ps in the top, banks within 25 ps of their mean.
     - Tile clock latency after its tree; flat timing of the top.
     - closed: tile 154.1 ps with 20.5 ps skew (tile sign-off); flat 593.2 ps mean (595 within 10) and 40.0 ps skew over 75,131 registers, banks within 11.9 and 17.7 ps of their means (own clock check), both in the release run at 01965c4, after the top's tree was balanced to the tiles' latency in place and trimmed on extracted wires
   * - R15
     - medium
     - A 1% / 2% IR split does not hold with one feed point per bump.
     - 0.6% in the tile, 2.4% in the top, bumps at 50 um or less with spread feed points.
     - Sign-off's static drop on the tile and the top.
     - closed: the tile reads 0.45% and the top 1.99% on VDD and 2.01% on VSS (both sign-off runs of the release run at 01965c4), after the top's straps were made denser and the bumps moved onto same-net strap crossings (run record of the top's power grid)
   * - R16
     - low
     - Control pins on the edge nearest the control column face away from it in mirrored tiles.
     - Control pins at the centre of the tile's north edge.
     - Net lengths of the gradient and broadcast nets after pin placement; top slack at global route.
     - closed: the routed top meets hold and its gradient buses close; the broadcast to the far tiles is the narrowest path (run record of the top routing)
   * - R17
     - low
     - The budget table called the cell limits ceilings, but the size check allows 1.5 times them.
     - Text corrected.
     - Size check in sign-off.
     - closed: the size check passes at both levels
   * - R18
     - high
     - ``soft_qjump`` says that the frame quadrant stepped but not in which direction, and the soft symbols turn by a quarter turn at each step. A demapper that always takes the step as +1 decodes every downward step as -2, so both polarizations of a symbol are wrong at some steps.
     - The north bank turns each soft symbol back by its block's Q quarter turns, so the output frame follows the loop phase and does not turn at a step. Soft components are clamped to +-31 so the turn is exact. ``soft_qjump`` stays as a notice that needs no correction.
     - Model test at +20 MHz and -20 MHz (85 steps each way): the quarter-turn relation between sent and soft symbols stays constant, and the same check without the turn sees every step. Bench ``offset`` (steps up, then down at -10 MHz) and ``quadrant``, bit-exact against the model.
     - closed: model tests pass, and the twelve bench runs pass on the RTL of f13a865 in both simulators
   * - R19
     - medium
     - At half rate, and in the last block before any gap, tiles 14 and 15 have no valid next-block terms, so no phase is eligible and they fall back to the zero offset for two symbols of every block. Tiles 0 and 1 do the same in the first block after reset.
     - A term with no valid bit is absent and left out of the sums of every phase. If the present terms still share no phase (wrapped terms with another mask or shift), the wrapped terms are left out too. The zero offset is always enabled, so a valid symbol always has an eligible phase.
     - Model tests: at half rate every valid symbol decides, tiles 14 and 15 from 4 and 3 terms; the first block after reset decides in tiles 0 and 1; the fallback is checked in a run with two enabled phases and in a constructed block. Bench ``half``, ``core_reset``, ``masks`` and ``quadrant`` (242 blocks in which tiles 0, 1, 14 and 15 fall back, with a masked phase whose held sum would win if it were counted), bit-exact against the model.
     - closed: model tests pass, and the twelve bench runs pass on the RTL of f13a865 in both simulators
   * - R20
     - medium
     - A core reset while a commit crosses cancels it in the core, but the commit's ``reg_ack`` waits for the core's load, so the port would wait until a configuration reset.
     - The configuration side holds the transfer while its copy of the core reset is low and reissues the request at F3 after the release, so the core sees the request low first and the host gets one acknowledge after the load (specified under the core reset in the interface notes).
     - Bench ``core_reset``: a commit taken while ``rst_n`` is low and a snapshot written while the configuration side sees the reset are both acknowledged after the release, with the watchdog failing a port that never acknowledges.
     - closed: already handled by the specification and RTL; bench ``core_reset`` passes on the RTL of f13a865
   * - R21
     - medium
     - Release 1.0 (de49e48) fails the tile under the release bars on its control mutants alone: 12 of 20 caught, 14 needed. The tile was tested where it stands, by the block's bench, whose ports never show what the tile's clock-gate enables do while a valid is low or right after a reset. The bench at the tile's own ports that shows four of those changes counted only as an extra bench, which a release does not count.
     - The tile's sign-off bench is a bench of the tile at its own ports. It replays, cycle by cycle, the inputs that the block's bench gave tiles 0 and 15 in every one of its twelve runs, compares every output in every cycle in which its valid is high with a tile model built on the reference model's arithmetic, and keeps the runs of the output rules. The block's bench stays the top's bench. RTL, layouts and limits are unchanged.
     - Tile function checks with the tile's bench alone: control mutants 16 of 20, all 29 of 30, lines and branches 100%; release 1.1.
     - closed: the tile gives SIGNOFF PASS under the release bars in release 1.1 (1690559, run "Release 1.1"), with control mutants 16 of 20 by its own bench (run "Tile bench at its own ports")
   * - R22
     - high
     - The top's setup repair on global routes shrank cells and moved them to a slower threshold on paths that met: in the release run of 1.1 its first sizing step took 884 cells to a slower threshold and shrank 288, the failing ends rose from 43 to 116, and the repair stopped at -130.4 ps (repair table in runs record "Top: setup repair on global routes"). The ECO on extracted wires won most of it back, and release 1.1 closed the top at +4.4 ps, where earlier layouts had +37.1 ps. A second start showed the same cause in the ECO: the hold repair of scan shift, blind to functional setup, shrank a broadcast driver from ``CKINVDCx20`` to ``INVx2`` (-75.4 ps into tile 10).
     - Setup repair on global routes only grows cells and adds buffers (``-skip_size_down -skip_vt_swap``), with area priced at 10; no repair of the ECO makes a cell smaller; hold repair in the ECO keeps 35 ps of setup; delay cells on paths under that margin come out again where hold keeps its margin. The top is extracted as sign-off extracts it, so the ECO mends what sign-off sees. The tile's repair, which showed the first step but took it back, was tried with the same rule and left as it was, since the rule cost it 0.1 ps of hold at FF.
     - The repair's table of the build at 3ac0b60: 2,443 cells up, none down, no threshold changed; top sign-off's setup at SS; a second start from another placement seed through the ECO (runs record "Top: port windows from the measured references, extraction as sign-off's, and repair that spends no met slack").
     - closed: top sign-off reads +38.1 ps of setup at SS at 3ac0b60 (``make signoff``), against +4.4 ps in release 1.1; a second start then read -1.5 ps; on the RTL of release 1.2 see the run record of release 1.2
   * - R23
     - high
     - The top's port windows came from estimates: the flat reference as the tiles' pin arrival plus their mean latency from the tile's summary, sign-off's reference as the register nearest the mean with both corners loaded, and input hold from the late arrival, where the timer counts it from the early one. On the layout with the repair of R22 they were up to 12 ps off, and the ports, which the repair pads to exactly their margin, missed: sign-off read -4.3 ps of hold at FF on ``eq_data[293]`` (trial in runs record "Top: setup repair on global routes").
     - After the clock tree and before the ECO, the stage reads its netlist and parasitics flat beside the tiles' routed ones in a session of its own, where the SDC picks its reference as the own flat check does, and gives each port a delay from that reference (through the driver of its tile's clk pin) and one from sign-off's reference measured corner by corner; the timer takes the strictest. An input's hold reaches the flat reference through sign-off's, since one delay serves both corners.
     - ``make port-reference-table``: the ECO's flat reference against the flat check's on the finished top; sign-off hold at FF in both modes; own flat timing.
     - closed: the ECO's flat reference is within 0.6 ps of the flat check's at both corners, top sign-off reads +7.8 ps of hold at FF in both modes and the flat check +7.8 ps (3ac0b60)
   * - R24
     - high
     - At a residual offset of 30 MHz, after lock at full rate, three cycles with ``eq_valid`` low made 131 of the next 1,280 decisions wrong, and 10% of the cycles invalid at random 3.5% of them. P moved by the frequency only on an update, 18 cycles after its block had entered the tiles, so in a gap the updates of the blocks still in flight advanced P while no symbol passed, and the first block after the gap was rotated up to 19 blocks of the offset too far (220 degrees). The window wrap's shift took the same difference of P. The reference model gave the same soft symbols, so the specification was at fault.
     - P advances by rnd(F, 8) at the edge at which the tiles take a valid block, and by rnd(G_p, KP) on an update. The sine stage takes P plus the advance of the block in the south bank, so the set that rotates a block holds the advance of every valid block before it, whatever the gaps. The window wrap shifts by the difference of these phases. The loop latency (20 cycles) and the one-cycle phase accumulate are unchanged.
     - Model test of decisions against the sent symbols after gaps of 3 and 40 cycles, random gaps and a change from full to half rate, at +30 and -30 MHz; bench ``gaps`` at 30 MHz after lock (a 3- and a 40-cycle gap, then random bursts and holes), bit-exact against the model, whose generator fails on a wrong decision after lock; the test-phase step's figures measured again (runs record "Phase loop tolerance and acquisition").
     - closed: the model test and the case ``gaps`` fail before the change and pass after it, and ``make signoff`` at 7ea9994 gives SIGNOFF PASS at both levels with the bench bit-exact in all twelve runs
