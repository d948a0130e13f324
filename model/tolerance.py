import argparse
import itertools
import multiprocessing
import sys
import time

import numpy as np

import cases
import stimulus
from casefile import Case
from decisions import LATENCY, Decisions, sent_blocks, sliced
from stimulus import Channel, freq_register

TOLERANCE_CASES = ((30e6, 100e3), (-30e6, 100e3), (2e6, 100e3), (30e6, 0.0), (-30e6, 0.0), (2e6, 0.0))
SETTLE = 300                     # blocks
TOLERANCE_CYCLES = 4319          # 3,992 blocks counted after the settling ones
PRESET_SCALE = 1.01              # FREQ_INIT 1% beyond the offset

ACQUIRE_OFFSETS = (1e6, 2e6, 2.5e6, 3e6, 4e6, -1e6, -2e6, -2.5e6, -3e6, -4e6)
TRACKED_OFFSETS = (30e6, -30e6)
PRESET_ERRORS = (-4e6, -3e6, -2.5e6, -2e6, -1e6, 1e6, 2e6, 2.5e6, 3e6, 4e6)
ACQUIRE_CYCLES = 5000
LOCKED_CYCLES = 1500

# Fixed polarizations: angle t in rad, FREQ_INIT errors short of (-) or beyond
# (+) the +-30 MHz offset, offsets from F = 0, and seeds, each at every Jones phase p.
WINDOW_SETS = ((0.4, (-2e6, -1e6, 3e6, 4e6), (2e6, 2.5e6), 8),
               (0.5, (-1e6, 3e6), (2e6,), 4))
WINDOW_PHASES = (0.0, 0.7, 1.5, 3.0, 4.5)
WINDOW_CRITERION = 3e-3          # wrong decisions a run, as a share
WINDOW_CYCLES = 12000
WINDOW_FIRST = 4000


def run(offset, linewidth, noise, preset, seed, cycles, first, jones=None):
    """Wrong decisions per tile of the blocks captured from `first` on, and the last block of the run with one.

    By default the polarization rotates slowly and PHASE_INIT is preset at the
    carrier. With `jones` = (t, p) the polarization is fixed at angle t and
    Jones phase p, and PHASE_INIT stays 0.
    """
    case = Case("tolerance", cycles, seed)
    times = np.arange(cases.START, cycles)
    if jones is None:
        channel = Channel(offset=offset, linewidth=linewidth, noise=noise, phase=case.rng.random())
    else:
        channel = Channel(offset=offset, linewidth=linewidth, noise=noise, phase=case.rng.random(),
                          pol_angle=jones[0], pol_swing=0.0, pol_retard=0.0, pol_phase=jones[1])
    phase = cases.carrier(case, times, channel)
    symbols = stimulus.qam_symbols(case.rng, len(times) * 16)
    if preset is not None and jones is None:
        cases.preset(case, freq_register(preset), lambda edge: cases.phase_at(phase, times, edge + 2))
    elif preset is not None:
        cases.preset(case, freq_register(preset), 0)
    cases.traffic(case, times, channel, phase, symbols)
    result = case.run()

    # Every decision is judged in the one quarter-turn frame that fits the
    # counted blocks best, so a slip counts the decisions on its minority side.
    turns = Decisions(result, times, symbols, (first, cycles)).turns
    live = times[(times + LATENCY >= np.flatnonzero(result.soft_valid)[0]) & (times + LATENCY < cycles)]
    sent = sent_blocks(symbols)[np.searchsorted(times, live)]
    wrong = sliced(result, live) * 1j ** turns != sent
    counted = wrong[live >= first]
    blocks = np.flatnonzero(wrong.any(axis=(1, 2)))
    last = int(live[blocks[-1]]) if blocks.size else None
    return counted.sum(axis=(0, 2)), counted.size, last


def table(header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.rjust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def megahertz(value):
    return f"{value / 1e6:+g} MHz"


def tolerance(pool, seeds):
    noises = np.linspace(1.0, 1.5, seeds)
    runs = [(offset, linewidth, float(noises[seed]), offset * PRESET_SCALE, 300 + seed, TOLERANCE_CYCLES,
             cases.START + SETTLE) for (offset, linewidth), seed in itertools.product(TOLERANCE_CASES, range(seeds))]
    results = pool.starmap(run, runs)

    rows = []
    for index, (offset, linewidth) in enumerate(TOLERANCE_CASES):
        chosen = results[index * seeds:(index + 1) * seeds]
        counts = [int(tiles.sum()) for tiles, _, _ in chosen]
        total = chosen[0][1]
        tiles = sum(tiles for tiles, _, _ in chosen)
        spread = ", ".join(f"{tile}: {count}" for tile, count in enumerate(tiles) if count) or "-"
        rows.append([megahertz(offset), f"{linewidth / 1e3:g} kHz", f"{total:,}", f"{min(counts)}",
                     f"{max(counts)}", f"{max(counts) / total:.2e}", spread])
    header = ["offset", "linewidth", "decisions", "min", "max", "worst rate", "wrong by tile, all runs"]
    return table(header, rows)


def acquisition(pool, seeds):
    first = ACQUIRE_CYCLES - LATENCY - LOCKED_CYCLES
    trials = [(offset, None) for offset in ACQUIRE_OFFSETS]
    trials += [(offset, offset + error) for offset in TRACKED_OFFSETS for error in PRESET_ERRORS]
    runs = [(offset, 0.0, 1.0, preset, 400 + seed, ACQUIRE_CYCLES, first)
            for (offset, preset), seed in itertools.product(trials, range(seeds))]
    results = pool.starmap(run, runs)

    # A run acquires when every decision of its last stretch is right; the
    # cycle after the last wrong block shows when it locked.
    rows = []
    for index, (offset, preset) in enumerate(trials):
        chosen = results[index * seeds:(index + 1) * seeds]
        verdicts = [not tiles.any() for tiles, _, _ in chosen]
        locks = ["-" if last is None else f"{last + 1}" for _, _, last in chosen]
        rows.append([megahertz(offset), "none" if preset is None else megahertz(preset),
                     f"{sum(verdicts)} of {seeds}", ", ".join(locks)])
    header = ["offset", "preset", "acquired", "right from cycle, each seed"]
    return table(header, rows)


def window(pool):
    """Worst count of wrong decisions and failed runs, under fixed polarizations with PHASE_INIT at 0."""
    trials = []
    for turn, errors, free, seeds in WINDOW_SETS:
        for offset in (30e6, -30e6):
            for error in errors:
                for linewidth in (0.0, 100e3):
                    trials.append((turn, offset, offset + np.sign(offset) * error, linewidth, seeds))
        for offset in free:
            for sign in (1, -1):
                trials.append((turn, sign * offset, None, 0.0, seeds))
    runs = [(offset, linewidth, 1.0, preset, 500 + seed, WINDOW_CYCLES, WINDOW_FIRST, (turn, jones_phase))
            for turn, offset, preset, linewidth, seeds in trials
            for jones_phase in WINDOW_PHASES for seed in range(seeds)]
    results = iter(pool.starmap(run, runs))

    rows = []
    for turn, offset, preset, linewidth, seeds in trials:
        cells = []
        for _ in WINDOW_PHASES:
            chosen = [next(results) for _ in range(seeds)]
            counts = [int(tiles.sum()) for tiles, _, _ in chosen]
            failed = sum(count > WINDOW_CRITERION * total for count, (_, total, _) in zip(counts, chosen))
            cells.append(f"{max(counts)}" + (f" ({failed}/{seeds})" if failed else ""))
        rows.append([f"{turn:g}", megahertz(offset), "F = 0" if preset is None else megahertz(preset),
                     f"{linewidth / 1e3:g} kHz", f"{seeds}"] + cells)
    header = ["t", "offset", "preset", "linewidth", "seeds"] + [f"p = {p:g}" for p in WINDOW_PHASES]
    decisions = (WINDOW_CYCLES - WINDOW_FIRST - LATENCY) * 32
    note = (f"worst count of wrong decisions over the seeds, of about {decisions:,} a run, and in brackets "
            f"the runs over {WINDOW_CRITERION:g} of them")
    return note + "\n" + table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Wrong decisions at the tolerated offset and linewidth, "
                                                 "and the loop's acquisition range.")
    parser.add_argument("--part", choices=("tolerance", "acquisition", "window", "both"), default="both")
    parser.add_argument("--tolerance-seeds", type=int, default=8)
    parser.add_argument("--acquisition-seeds", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        if args.part in ("tolerance", "both"):
            print(tolerance(pool, args.tolerance_seeds))
        if args.part in ("acquisition", "both"):
            print(acquisition(pool, args.acquisition_seeds))
        if args.part == "window":
            print(window(pool))
    print(f"{time.time() - start:.0f} s on {args.jobs} processes", file=sys.stderr)


if __name__ == "__main__":
    main()
