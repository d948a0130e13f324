import unittest

import numpy as np

import cases
from casefile import Case
from decisions import Decisions

OFFSETS = (30e6, -30e6)
FIRST_GAP = 2000
LOCKED = (FIRST_GAP - 1500, FIRST_GAP)
SHOWN_BLOCKS = 40


def full_rate(cycles):
    valid = np.zeros(cycles, dtype=np.int64)
    valid[cases.START:] = 1
    return valid


def run_stream(name, valid, offset, seed):
    case = Case(name, len(valid), seed)
    cycles = np.flatnonzero(valid)
    symbols = cases.offset_stream(case, cycles, offset)
    return Decisions(case.run(), cycles, symbols, LOCKED)


class OffsetGapTest(unittest.TestCase):
    """R24: gaps in eq_valid after lock leave every decision right at a 30 MHz offset of either sign.

    The loop counts as locked when every decision of the 1,500 cycles before
    the first gap is right. From then on no decision may be wrong in that
    stretch's frame.
    """

    def check_stream(self, name, valid, seed):
        for offset in OFFSETS:
            with self.subTest(offset=offset):
                decisions = run_stream(name, valid, offset, seed)
                wrong, total = decisions.count(*LOCKED)
                self.assertEqual(wrong, 0, f"not locked, {wrong} of {total} decisions wrong before the first gap")
                wrong, total = decisions.count(FIRST_GAP)
                early = decisions.following(FIRST_GAP, SHOWN_BLOCKS)
                self.assertEqual(wrong, 0, f"{wrong} of {total} decisions wrong after the first gap, "
                                           f"{early} of them in its first {SHOWN_BLOCKS} blocks")

    def test_short_gap(self):
        valid = full_rate(FIRST_GAP + 700)
        valid[FIRST_GAP:FIRST_GAP + 3] = 0
        self.check_stream("short_gap", valid, seed=81)

    def test_long_gap(self):
        valid = full_rate(FIRST_GAP + 700)
        valid[FIRST_GAP:FIRST_GAP + 40] = 0
        self.check_stream("long_gap", valid, seed=82)

    def test_random_gaps(self):
        valid = full_rate(FIRST_GAP + 2000)
        valid[FIRST_GAP:] = np.random.default_rng(83).random(2000) >= 0.1
        self.check_stream("random_gaps", valid, seed=83)

    def test_full_to_half_rate(self):
        valid = full_rate(FIRST_GAP + 2000)
        valid[FIRST_GAP::2] = 0
        self.check_stream("half_rate", valid, seed=84)


if __name__ == "__main__":
    unittest.main()
