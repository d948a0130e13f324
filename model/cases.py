import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import stimulus
from casefile import Case
from casefile import SPACING
from decisions import Decisions
from longan import (A_INIT, B_INIT, CLK_PERIOD, COMMIT, CTRL, FREQ_INIT, GAIN, ID, LANE_MASK, PHASE_INIT,
                    PHASE_MASK, SHADOW_MASK, SNAP_A, SNAP_B, SNAP_FREQ, SNAP_PHASE, SNAP_QSTEPS, SNAPSHOT,
                    SNAPSHOT_REGISTERS, STATUS, core_live, first_cfg_rise_after, load_edge, release_f3)
from stimulus import Channel, freq_register
from arith import CENTER, STEP, TEST_PHASES

ALL_PHASES = (1 << TEST_PHASES) - 1
EDGE_AND_CENTRE = 1 | 1 << CENTER
TOP_AND_CENTRE = 3 << (TEST_PHASES - 2) | 1 << CENTER
OPEN_PHASE_LOOP = 0x1F1F0303     # KP and KI at 31 round every phase gradient to zero

FREEZE = 1
RELOAD = 2
START = 12                       # first cycle with traffic; the first reset ends at line 10, E5 = 14


# STREAM HELPERS
def carrier(case, cycles, channel, segments=()):
    """Carrier phase in turns for the symbols of `cycles`.

    The channel's offset and Wiener noise run per symbol of the contiguous stream.
    Each segment (first_cycle, phase, offset) restarts the carrier at `phase` turns
    on the first block at or after first_cycle, with a new offset and no noise.
    """
    phase = stimulus.carrier_phase(case.rng, len(cycles) * 16, channel)
    for first, start_phase, offset in segments:
        restart(phase, cycles, first, start_phase, offset)
    return phase


def restart(phase, cycles, first, start_phase, offset):
    index = np.searchsorted(np.asarray(cycles), first) * 16
    n = np.arange(len(phase) - index)
    phase[index:] = start_phase + offset * n / stimulus.SYMBOL_RATE


def traffic(case, cycles, channel, phase=None, symbols=None, start=0):
    cycles = np.asarray(cycles)
    count = len(cycles) * 16
    if phase is None:
        phase = stimulus.carrier_phase(case.rng, count, channel)
    rx, _, _ = stimulus.transmit(case.rng, count, channel, symbols=symbols, phase=phase, start=start)
    case.place(cycles, stimulus.quantize(rx).reshape(-1, 16, 4))


def hold_gaps(case, first=START):
    for n in range(first, case.cycles):
        if not case.valid[n]:
            case.data[n] = case.data[n - 1]


def junk_gaps(case, first=START):
    holes = np.flatnonzero(case.valid[first:] == 0) + first
    case.data[holes] = case.rng.integers(-128, 128, size=(len(holes), 16, 4))


def phase_at(phase, cycles, cycle):
    """Carrier in phase units on the first symbol of the block captured at `cycle`."""
    index = np.searchsorted(np.asarray(cycles), cycle) * 16
    return int(round(phase[min(index, len(phase) - 1)] * 65536)) & 0xFFFF


def preset(case, freq, phase, ctrl=RELOAD, extra=()):
    """Loads the loop with RELOAD and returns the load edge L.

    `phase` is a value or a function of L. The loop phase P is loaded at L + 1 and
    rotates the block captured at L + 2.
    """
    writes = list(extra) + [(FREQ_INIT, freq & 0xFFFFFF), (CTRL, ctrl)]
    edge = load_edge(case.next_start + SPACING["plain"] * (len(writes) + 1))
    for address, value in writes:
        case.write(address, value)
    case.write(PHASE_INIT, phase(edge) if callable(phase) else phase)
    assert load_edge(case.next_start) == edge
    case.commit()
    case.write(CTRL, 0)
    return edge


def offset_stream(case, cycles, offset):
    """DP-16QAM at `offset` under a fixed polarization, with F preset 1% high. Returns the sent symbols."""
    channel = Channel(offset=offset, noise=1.0, pol_angle=0.3, pol_swing=0.0, pol_retard=0.0)
    symbols = stimulus.qam_symbols(case.rng, len(cycles) * 16)
    preset(case, freq_register(offset * 1.01), 0)
    traffic(case, cycles, channel, symbols=symbols)
    return symbols


# CASES
def workload():
    case = Case("workload", 2500, seed=101)
    cycles = np.arange(START, case.cycles)
    channel = Channel(scale=1.0, linewidth=100e3, offset=10e6, phase=0.02, noise=3.0)
    phase = carrier(case, cycles, channel)
    preset(case, freq_register(channel.offset), lambda edge: phase_at(phase, cycles, edge + 2))
    for at in (600, 1200, 1800, 2300):
        case.at(at).read_snapshot((SNAP_PHASE, SNAP_FREQ))
    traffic(case, cycles, channel, phase)
    return case


def half():
    case = Case("half", 2500, seed=102)
    cycles = np.arange(START, case.cycles, 2)
    channel = Channel(linewidth=50e3, offset=5e6, phase=0.01, noise=2.5)
    phase = carrier(case, cycles, channel)
    preset(case, freq_register(channel.offset), lambda edge: phase_at(phase, cycles, edge + 2))
    for at in (800, 1600, 2300):
        case.at(at).read_snapshot((SNAP_PHASE, SNAP_FREQ))
    traffic(case, cycles, channel, phase)
    hold_gaps(case)
    return case


def idle():
    case = Case("idle", 2000, seed=103)
    cycles = np.arange(START, 212)
    channel = Channel(linewidth=100e3, phase=0.01, noise=3.0)
    traffic(case, cycles, channel)
    hold_gaps(case)
    for at in (400, 1000, 1700):
        case.at(at).read_snapshot()
    return case


def gaps():
    case = Case("gaps", 2500, seed=104)
    locked = (500, 1000)

    # after lock a short gap, a long one, then random bursts and holes
    valid = np.zeros(case.cycles, dtype=np.int64)
    valid[START:] = 1
    valid[1000:1003] = 0
    valid[1300:1340] = 0
    valid[1700:] = stimulus.bursts(case.rng, case.cycles - 1700)
    cycles = np.flatnonzero(valid)
    symbols = offset_stream(case, cycles, 30e6)
    junk_gaps(case)

    # The read at 1320 samples the loop late in the long gap, after the
    # updates of the blocks still in flight at its start.
    for at in (900, 1320, 1500, 1800, 2350):
        case.at(at).read_snapshot((SNAP_PHASE, SNAP_FREQ, SNAP_QSTEPS))

    # A decision that goes wrong after lock is a fault of the loop, so the
    # case refuses to be written from such a model.
    case.checks.append(lambda result: Decisions(result, cycles, symbols, locked).require_right(case.name))
    return case


def core_reset():
    case = Case("core_reset", 2500, seed=105)
    first_reset, second_reset, length = 700, 1501, 12
    first_e5 = case.release_edge(first_reset, length)
    second_e5 = case.release_edge(second_reset, length)
    assert first_e5 % 2 == 0 and second_e5 % 2 == 1

    # half rate at both parities, full rate across each release
    valid = np.zeros(case.cycles, dtype=np.int64)
    valid[START:first_reset - 10:2] = 1
    valid[first_reset - 10:first_e5 + 4] = 1
    valid[first_e5 + 4:second_reset - 10:2] = 1
    valid[second_reset - 10:second_e5 + 4] = 1
    valid[second_e5 + 4::2] = 1
    cycles = np.flatnonzero(valid)
    channel = Channel(linewidth=100e3, offset=-1.2e6, phase=0.01, noise=3.0)
    traffic(case, cycles, channel)
    hold_gaps(case)
    case.reset(first_reset, length)
    case.reset(second_reset, length)

    # one commit before the first reset
    case.write(LANE_MASK, 0x3333)
    case.write(GAIN, 0x0F060303)
    case.commit()
    case.at(400).read_snapshot((STATUS, SNAP_PHASE, SNAP_FREQ))
    case.write(LANE_MASK, 0x5555)

    # The port takes this commit while rst_n is low but before its own copy
    # shows the reset. The core never loads it, so it is cancelled and runs
    # again from F3 after the release.
    taken = first_cfg_rise_after(first_reset * CLK_PERIOD) + 1
    assert core_live(case.rst_n, taken)
    assert load_edge(taken) >= first_reset + 4
    case.at_rise(taken).commit()

    # after the first release: a cleared snapshot, the new mask, then one more commit
    case.read(SNAP_PHASE)
    case.read(SNAP_FREQ)
    case.read(LANE_MASK)
    case.read_snapshot((STATUS,))
    case.write(GAIN, 0x0F070303)
    case.commit()
    case.at(1200).read_snapshot()

    # a snapshot written while the configuration side sees the core in reset waits for F3
    taken = release_f3(case.rst_n, second_reset * CLK_PERIOD) - 2
    assert not core_live(case.rst_n, taken)
    case.at_rise(taken).snapshot()
    for address in SNAPSHOT_REGISTERS:
        case.read(address)

    # after the second release
    case.read(GAIN)
    case.commit()
    case.at(2300).read_snapshot()
    return case


def cfg_reset():
    case = Case("cfg_reset", 2500, seed=106)
    cycles = np.arange(START, case.cycles)
    channel = Channel(linewidth=100e3, offset=2e6, phase=0.02, noise=3.0)
    phase = carrier(case, cycles, channel)
    preset(case, freq_register(channel.offset), lambda edge: phase_at(phase, cycles, edge + 2),
           extra=((LANE_MASK, 0x2222), (GAIN, 0x0F060303)))
    case.at(600).read_snapshot((STATUS, SNAP_FREQ))

    # uncommitted writes, then the configuration reset in mid-traffic
    case.at(1000)
    case.write(PHASE_MASK, 0x3F)
    case.write(CTRL, FREEZE)
    case.write(LANE_MASK, 0xFFFF)
    case.cfg_reset()
    case.read(LANE_MASK)
    for address in (CTRL, PHASE_MASK, GAIN, PHASE_INIT, FREQ_INIT, A_INIT, B_INIT):
        case.read(address)
    case.read_snapshot((STATUS, SNAP_FREQ))

    # a commit of the defaults
    case.at(1800).commit()
    case.at(2300).read_snapshot((STATUS, SNAP_PHASE, SNAP_FREQ))
    traffic(case, cycles, channel, phase)
    return case


def regs():
    case = Case("regs", 2500, seed=107)
    cycles = np.arange(START, case.cycles)
    channel = Channel(linewidth=100e3, offset=1e6, phase=0.0, noise=3.0)
    traffic(case, cycles, channel)

    # identification and defaults
    case.read(ID)
    for address in SHADOW_MASK:
        case.read(address)

    # every shadow at all ones, then a pattern
    for value in (0xFFFFFFFF, 0x5A5AA5A5):
        for address in SHADOW_MASK:
            case.write(address, value)
        for address in SHADOW_MASK:
            case.read(address)

    # the centre phase cannot be disabled
    case.write(PHASE_MASK, 0)
    case.read(PHASE_MASK)

    # unused addresses and the write-only pair
    for address in (0x024, 0x03C, 0x060, 0x400, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(COMMIT)
    case.read(SNAPSHOT)

    # a sane set, committed, and a write right after the commit
    settings = {CTRL: 0, LANE_MASK: 0x8421, PHASE_MASK: ALL_PHASES, GAIN: 0x0E070303,
                PHASE_INIT: 0x1234, FREQ_INIT: freq_register(channel.offset), A_INIT: 0x400, B_INIT: 0}
    for address, value in settings.items():
        case.write(address, value)
    case.at(700).commit(gap=10)
    case.write(CTRL, FREEZE)
    case.read(CTRL)
    case.at(900).read_snapshot()
    case.at(1000).read_snapshot()

    # the freeze takes effect only with its own commit
    case.at(1100).commit()
    case.read_snapshot()
    case.at(1500).read_snapshot()
    case.write(CTRL, 0)
    case.write(PHASE_INIT, 0)
    case.commit()
    case.at(2000).read_snapshot()
    return case


def masks():
    case = Case("masks", 2500, seed=108)
    cycles = np.arange(START, case.cycles)
    channel = Channel(linewidth=100e3, offset=3e6, phase=0.02, noise=3.0)
    phase = carrier(case, cycles, channel)
    preset(case, freq_register(channel.offset), lambda edge: phase_at(phase, cycles, edge + 2))
    for at, address, value in ((500, LANE_MASK, 0x3333), (800, PHASE_MASK, ALL_PHASES >> 1), (1100, PHASE_MASK, ALL_PHASES),
                               (1400, LANE_MASK, 0x1111), (1600, PHASE_MASK, ALL_PHASES & ~1)):
        case.at(at - 20).write(address, value)
        case.commit()
        case.read_snapshot((SNAP_PHASE, SNAP_FREQ))

    # every lane, with each gain shift raised by two for the fourfold gradient sum
    case.at(1780).write(LANE_MASK, 0xFFFF)
    case.write(GAIN, 0x11090505)
    case.commit()
    for at in (2000, 2200, 2330):
        case.at(at).read_snapshot((SNAP_PHASE, SNAP_FREQ, SNAP_A, SNAP_B))
    traffic(case, cycles, channel, phase)
    return case


def saturation():
    case = Case("saturation", 2500, seed=109)
    loud = np.arange(START, 1300)
    quiet = np.arange(1300, case.cycles)
    traffic(case, loud, Channel(scale=2.6, linewidth=100e3, phase=0.01, noise=4.0))
    extremes = case.rng.choice([-128, 127], size=(200, 16, 4))
    case.data[START + 300:START + 500] = extremes
    traffic(case, quiet, Channel(linewidth=100e3, phase=0.01, noise=3.0))

    # full-scale matrix, frozen, then released
    case.write(A_INIT, 0x7FF)
    case.write(B_INIT, 0x7FF << 16 | 0x801)
    case.write(CTRL, FREEZE | RELOAD)
    case.commit()
    case.read_snapshot((SNAP_A, SNAP_B))
    case.at(700).write(CTRL, RELOAD)
    case.commit()
    case.read_snapshot((SNAP_A, SNAP_B))
    case.at(1000).read_snapshot((SNAP_A, SNAP_B))
    case.at(1400).write(A_INIT, 0x800)
    case.write(B_INIT, 0x100 << 16)
    case.commit()
    case.write(CTRL, 0)
    case.at(2300).read_snapshot((SNAP_A, SNAP_B, SNAP_PHASE))
    return case


def quadrant():
    case = Case("quadrant", 2500, seed=110)
    cycles = np.arange(START, case.cycles)
    hold = 0x3FA5
    channel = Channel(phase=hold / 65536, pol_angle=0.05, pol_swing=0.0, pol_retard=0.0)
    preset(case, 0, hold)
    case.at(1000).read_snapshot((SNAP_PHASE, SNAP_QSTEPS))

    # Frozen with the carrier four steps up, so the top phase at +4 wins with
    # small sums. The tie below masks it, and the sums that its registers keep
    # must not count against the enabled phases.
    case.write(CTRL, FREEZE)
    top_first = case.commit() + 5
    top_phase = (hold + 4 * STEP) / 65536

    # Frozen with only the edge phase at -4 steps and the centre phase enabled,
    # and the carrier midway between them with noise on, so the two nearly tie
    # in many windows. The carrier returns well before the next update.
    case.write(PHASE_MASK, EDGE_AND_CENTRE)
    tie_first = case.commit() + 5
    tie_last = 1700
    tie_phase = (hold - 2 * STEP) / 65536

    # 20 MHz from the block that enters the tiles at L + 3
    offset = 20e6
    ramp_load = preset(case.at(1770), freq_register(offset), hold, extra=((PHASE_MASK, ALL_PHASES),))

    # 10 MHz with the phase loop open, its gain shifts at 31, and P two steps
    # above the carrier at the middle of a block, so phase -2 wins. Masking it
    # then leaves the wrapped terms of tiles 0, 1, 14 and 15, shifted by one
    # step per block, with no phase in common with the own term.
    open_offset = 10e6
    advance = freq_register(open_offset) / 256
    open_load = preset(case.at(1960), freq_register(open_offset), hold + 2 * STEP + round(advance * 7.5 / 16),
                       extra=((GAIN, OPEN_PHASE_LOOP),))
    case.write(PHASE_MASK, EDGE_AND_CENTRE)
    case.commit()
    case.at(2250).read_snapshot((SNAP_PHASE, SNAP_QSTEPS))

    # Same shift with the top two phases and the centre. The wrapped terms
    # leave only +4 in common at tiles 14 and 15, and only +3 at tiles 0 and
    # 1, so the centre phase is not eligible there.
    case.write(PHASE_MASK, TOP_AND_CENTRE)
    case.commit()
    phase = carrier(case, cycles, channel, segments=((top_first, top_phase, 0.0), (tie_first, tie_phase, 0.0),
                                                     (tie_last, hold / 65536, 0.0),
                                                     (ramp_load + 2, hold / 65536, offset),
                                                     (open_load + 2, hold / 65536, open_offset)))

    # Only the diagonal points of 16QAM in the tie, because each lies
    # mirror-symmetric between the two enabled phases.
    before, tie, after = np.split(np.arange(len(cycles)), np.searchsorted(cycles, (tie_first, tie_last)))
    count = len(tie) * 16
    diagonal = case.rng.choice([16, 48], size=(count, 2)).repeat(2, axis=1) * case.rng.choice([-1, 1], size=(count, 4))
    noisy = Channel(phase=hold / 65536, noise=1.0, pol_angle=0.05, pol_swing=0.0, pol_retard=0.0)
    for part, part_channel, symbols in ((before, channel, None), (tie, noisy, diagonal), (after, channel, None)):
        traffic(case, cycles[part], part_channel, phase[part[0] * 16:(part[-1] + 1) * 16], symbols, start=part[0] * 16)
    return case


def offset():
    case = Case("offset", 2500, seed=111)
    cycles = np.arange(START, case.cycles)
    channel = Channel(linewidth=200e3, offset=30e6, phase=0.03, noise=3.0)
    phase = carrier(case, cycles, channel)
    preset(case, freq_register(channel.offset), lambda edge: phase_at(phase, cycles, edge + 2))
    case.at(800).read_snapshot((SNAP_PHASE, SNAP_FREQ))

    # noise-free -10 MHz from the block that enters at L + 3, so the frame steps down
    quiet_offset = -10e6
    start_phase = 0x6800
    first = preset(case.at(1500), freq_register(quiet_offset), start_phase) + 2
    restart(phase, cycles, first, start_phase / 65536, quiet_offset)
    loud = cycles[cycles < first]
    quiet = cycles[cycles >= first]
    traffic(case, loud, channel, phase[:len(loud) * 16])
    traffic(case, quiet, Channel(noise=0.0), phase[len(loud) * 16:], start=len(loud) * 16)
    case.at(2300).read_snapshot((SNAP_PHASE, SNAP_FREQ))
    return case


def zeros():
    case = Case("zeros", 2500, seed=112)
    channel = Channel(phase=0.0, noise=2.0, pol_angle=0.05, pol_swing=0.0, pol_retard=0.0)

    # Table phases with the loop frozen. At 0x2802 the applied angle lies
    # 2 units past the quadrant edge, so Q steps there and not at 0x3F00.
    settings = []
    case.write(CTRL, FREEZE | RELOAD)
    for value in (0x0000, 0x00FF, 0x2802, 0x3F00, 0x3FFF):
        case.write(PHASE_INIT, value, gap=3)
        settings.append((load_edge(case.next_start) + 2, value / 65536, 0.0))
        case.commit(gap=12)

    # released with 2 MHz from the last preset phase
    offset = 2e6
    case.write(FREQ_INIT, freq_register(offset), gap=3)
    case.write(CTRL, RELOAD, gap=3)
    settings.append((load_edge(case.next_start) + 2, 0x3FFF / 65536, offset))
    case.commit(gap=12)
    case.write(CTRL, 0)

    # zeros in the middle of the stream
    first_zero = 300
    last_zero = first_zero + 2000
    cycles = np.arange(START, case.cycles)
    symbols = stimulus.qam_symbols(case.rng, len(cycles) * 16)
    symbols.reshape(-1, 16, 4)[first_zero - START:last_zero - START] = 0
    phase = carrier(case, cycles, channel, segments=settings)
    traffic(case, cycles, channel, phase, symbols)
    case.data[first_zero:last_zero] = 0

    for at in (first_zero + 50, 900, 1500, 2100, last_zero - 10):
        case.at(at).read_snapshot((SNAP_FREQ, SNAP_PHASE))
    case.at(2400).read_snapshot((SNAP_FREQ,))
    return case


CASES = [workload, half, idle, gaps, core_reset, cfg_reset, regs, masks, saturation, quadrant, offset, zeros]


def build(name):
    return {function.__name__: function for function in CASES}[name]()


def generate(name, out):
    begin = time.time()
    case = build(name)
    case.run()
    case.write_files(Path(out))
    result = case.result
    return (f"{name:12s} cycles {case.cycles}  transfers {len(case.transfers)}  "
            f"outputs {int(result.soft_valid.sum())}  qjumps {int(result.soft_qjump.sum())}  "
            f"{time.time() - begin:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or [function.__name__ for function in CASES]
    with multiprocessing.Pool(min(args.jobs, len(names))) as pool:
        for line in pool.starmap(generate, [(name, args.out) for name in names]):
            print(line, file=sys.stderr)


if __name__ == "__main__":
    main()
