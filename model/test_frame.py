import unittest
from unittest import mock

import numpy as np

import arith
import cases
from stimulus import Channel, qam_symbols
from test_loop import STILL, locked_stream

CYCLES = 1300
SETTLE = 300
LATENCY = 15


def drift(offset, seed, rotate=True):
    """A locked run under a carrier offset, with the sent symbols as (blocks, 16, 4)."""
    times = np.arange(cases.START, CYCLES)
    symbols = qam_symbols(np.random.default_rng(seed), len(times) * 16)
    case = locked_stream("r18", CYCLES, Channel(offset=offset, noise=2.0, **STILL), seed=seed, symbols=symbols)
    if rotate:
        result = case.run(trace=True)
    else:
        with mock.patch.object(arith, "turn_back", lambda soft, quadrant: soft):
            result = case.run(trace=True)
    return result, symbols.reshape(-1, 16, 4)


def quarter_turns(result, sent):
    """Quarter turns from each sent symbol forward to its sliced soft symbol, per line, tile and polarization.

    A symbol whose slice is no turn of the sent one gets -1.
    """
    lines = np.flatnonzero(result.soft_valid)
    lines = lines[lines >= SETTLE]
    soft = result.soft_data[lines]
    sliced = 4 * np.where(soft >= 8, 12, np.where(soft >= 0, 4, np.where(soft >= -8, -4, -12)))
    blocks = sent[lines - LATENCY - cases.START]
    turns = np.full(blocks.shape[:-1] + (2,), -1)
    re, im = blocks[..., 0::2], blocks[..., 1::2]
    for m in range(4):
        turns[(sliced[..., 0::2] == re) & (sliced[..., 1::2] == im)] = m
        re, im = -im, re
    return turns


def majority(turns):
    """The most common turn of each line and polarization."""
    counts = np.stack([(turns == m).sum(axis=1) for m in range(4)])
    return counts.argmax(axis=0)


def frame_steps(result):
    quadrant = np.array([trace["quadrant"] for trace in result.traces[SETTLE:]])
    change = np.diff(quadrant) & 3
    count = result.traces[-1]["steps"] - result.traces[SETTLE]["steps"]
    return int((change == 1).sum()), int((change == 3).sum()), count


class SoftFrameTest(unittest.TestCase):
    """R18: the soft symbols keep one frame through quadrant steps up and down."""

    def check_drift(self, offset, seed):
        result, sent = drift(offset, seed)
        up, down, count = frame_steps(result)
        turns = quarter_turns(result, sent)
        per_line = majority(turns)
        self.assertEqual(np.unique(per_line).tolist(), [0])
        self.assertGreater((turns == 0).mean(), 0.999)
        return up, down, count

    def test_steps_up(self):
        up, down, count = self.check_drift(20e6, seed=91)
        self.assertGreater(up, 50)
        self.assertEqual(down, 0)
        self.assertEqual(count, up)

    def test_steps_down(self):
        up, down, count = self.check_drift(-20e6, seed=92)
        self.assertGreater(down, 50)
        self.assertEqual(up, 0)
        self.assertEqual(count, down)

    def test_unturned_symbols_follow_the_steps(self):
        for offset, seed, direction in ((20e6, 91, 1), (-20e6, 92, -1)):
            with self.subTest(offset=offset):
                result, sent = drift(offset, seed, rotate=False)
                up, down, _ = frame_steps(result)
                per_line = majority(quarter_turns(result, sent))
                changes = np.diff(per_line, axis=0) & 3
                self.assertGreater(len(np.unique(per_line)), 1)
                self.assertTrue((changes[changes != 0] == (direction & 3)).all())
                self.assertGreaterEqual(np.count_nonzero(changes[:, 0]), max(up, down) - 1)


if __name__ == "__main__":
    unittest.main()
