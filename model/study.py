import argparse
import itertools
import multiprocessing
import sys

import numpy as np

import arith
import cases
from casefile import Case
from longan import GAIN, SHADOW_DEFAULT
from stimulus import Channel, freq_register

LINEWIDTHS = (100e3, 200e3)
OFFSETS = (0.0, 10e6, 30e6)
SETTLE = 300


def run(linewidth, offset, seed, cycles, gain):
    case = Case("study", cycles, seed)
    times = np.arange(cases.START, cycles)
    channel = Channel(linewidth=linewidth, offset=offset, phase=0.02, noise=3.0)
    phase = cases.carrier(case, times, channel)
    cases.preset(case, freq_register(offset), lambda edge: cases.phase_at(phase, times, edge + 2),
                 extra=((GAIN, gain),))
    cases.traffic(case, times, channel, phase)
    result = case.run(trace=True)

    # winners of every tile on eligible symbols
    log = result.core.block_log
    blocks = [index for index in sorted(log) if index >= SETTLE]
    winners = np.concatenate([log[index]["winner"][log[index]["found"]] for index in blocks])
    histogram = np.bincount(winners, minlength=arith.TEST_PHASES)

    # loop phase against the carrier in the middle of each block, modulo a quarter turn
    loop = np.array([result.traces[index - 2]["phase"] for index in blocks]) / 65536
    middle = np.array([phase[(index - 1 - cases.START) * 16 + 8] for index in blocks])
    error = np.unwrap((middle - loop) * 4 * 2 * np.pi) / (2 * np.pi) / 4
    quarter = np.round(np.convolve(error, np.ones(8) / 8, mode="valid") * 4)
    slips = int(np.count_nonzero(np.diff(quarter)))
    spread = float(np.std(error - np.round(error * 4) / 4) * 65536 / 1024)
    return histogram, slips, spread


def main():
    parser = argparse.ArgumentParser(description="Winner histogram, edge hits and slips of the phase search.")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--gain", type=lambda text: int(text, 0), default=SHADOW_DEFAULT[GAIN])
    args = parser.parse_args()

    runs = list(itertools.product(LINEWIDTHS, OFFSETS, range(args.seeds)))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(run, [(lw, off, 200 + seed, args.cycles, args.gain) for lw, off, seed in runs])

    offsets = [arith.offset(k) for k in range(arith.TEST_PHASES)]
    header = ["linewidth", "offset"] + [f"{o:+d}" for o in offsets] + ["edge hits", "slips", "error rms"]
    rows = []
    for linewidth, offset in itertools.product(LINEWIDTHS, OFFSETS):
        chosen = [result for (lw, off, _), result in zip(runs, results) if lw == linewidth and off == offset]
        histogram = sum(result[0] for result in chosen)
        share = histogram / histogram.sum() * 100
        edge = share[0] + share[-1]
        slips = sum(result[1] for result in chosen)
        spread = np.sqrt(np.mean([result[2] ** 2 for result in chosen]))
        rows.append([f"{linewidth / 1e3:.0f} kHz", f"{offset / 1e6:.0f} MHz"]
                    + [f"{value:.1f}" for value in share] + [f"{edge:.2f}", f"{slips}", f"{spread:.2f}"])

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.rjust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.rjust(width) for text, width in zip(row, widths)))
    print(rule)
    print(f"GAIN 0x{args.gain:08X}, {args.seeds} seeds x {args.cycles} cycles per row, "
          f"the first {SETTLE} blocks dropped", file=sys.stderr)


if __name__ == "__main__":
    main()
