import unittest

import numpy as np

import arith
from longan import PHASE_MASK, Block, Core
from stimulus import Channel
from test_loop import STILL, locked_stream

PHASES = arith.TEST_PHASES
CENTER = arith.CENTER
ALL_PHASES = (1 << PHASES) - 1
TAIL_WINDOWS = {14: [12, 13, 14, 15], 15: [13, 14, 15]}
HEAD_WINDOWS = {0: [0, 1, 2], 1: [0, 1, 2, 3]}


def preferred(phases, sums):
    """Smallest sum, then the smaller offset magnitude, then the negative offset."""
    return min(phases, key=lambda k: (sums[k], abs(k - CENTER), k > CENTER))


def rule_winner(dist, valid):
    """Winner, found and fallback of one tile from its five terms, prev2 to next2."""
    present = [i for i in range(5) if valid[i].any()]
    phases = [k for k in range(PHASES) if all(valid[i][k] for i in present)]
    terms = present
    fallback = not phases
    if fallback:
        terms = [i for i in range(5) if (valid[i] == valid[2]).all()]
        phases = [k for k in range(PHASES) if valid[2][k]]
    if not phases:
        return CENTER, False, fallback
    sums = {k: sum(int(dist[i][k]) for i in terms) for k in phases}
    return preferred(phases, sums), True, fallback


def own_distances(entry):
    """Distances of the block's own symbols at every phase, worked from the symbols and the block's set."""
    dist = np.zeros((16, PHASES), dtype=np.int64)
    for t in range(16):
        y = arith.mix(tuple(int(v) for v in entry["x"][t]), entry["kreg"])
        r = arith.rotate(y, entry["cos"], entry["sin"])
        for k in range(PHASES):
            dist[t, k] = arith.symbol_distance(arith.candidate(r, k))
    return dist


def direct_winner(entry, tiles):
    """Search over the given tiles of the own block and its enabled phases."""
    dist = own_distances(entry)
    phases = [int(k) for k in np.flatnonzero(entry["enable"])]
    return preferred(phases, {k: int(dist[tiles, k].sum()) for k in phases})


def present_terms(entry, tile):
    return int(entry["term_valid"][:, tile].any(axis=1).sum())


class RuleMixin:
    def check_rule(self, log):
        for index, entry in log.items():
            for tile in range(16):
                winner, found, fallback = rule_winner(entry["term_dist"][:, tile], entry["term_valid"][:, tile])
                self.assertEqual((int(entry["winner"][tile]), bool(entry["found"][tile])), (winner, found),
                                 (index, tile))
                self.assertEqual(bool(entry["fallback"][tile]), fallback, (index, tile))


class HalfRateTest(unittest.TestCase, RuleMixin):
    """R19: at half rate every valid symbol decides, the tail tiles from fewer terms."""

    @classmethod
    def setUpClass(cls):
        channel = Channel(offset=5e6, linewidth=50e3, noise=2.5, phase=0.01)
        case = locked_stream("r19", 900, channel, seed=81, rate=2)
        cls.log = case.run(trace=True).core.block_log

    def test_every_symbol_decides(self):
        self.assertGreater(len(self.log), 400)
        for index, entry in self.log.items():
            self.assertTrue(entry["found"].all(), index)
            self.assertFalse(entry["fallback"].any(), index)

    def test_tail_tiles(self):
        for index, entry in self.log.items():
            for tile, window in TAIL_WINDOWS.items():
                self.assertEqual(present_terms(entry, tile), len(window), (index, tile))
                self.assertEqual(int(entry["winner"][tile]), direct_winner(entry, window), (index, tile))

    def test_inner_tiles(self):
        for index in sorted(self.log)[::10]:
            entry = self.log[index]
            for tile in range(2, 14):
                window = list(range(tile - 2, tile + 3))
                self.assertEqual(int(entry["winner"][tile]), direct_winner(entry, window), (index, tile))

    def test_rule(self):
        self.check_rule(self.log)


class FirstBlockTest(unittest.TestCase):
    """R19: the first valid block after each core reset decides in tiles 0 and 1."""

    def test_after_resets(self):
        case = locked_stream("r19", 700, Channel(offset=3e6, noise=2.5, phase=0.02, **STILL), seed=82)
        case.reset(400, 10)
        log = case.run(trace=True).core.block_log
        firsts = [min(log), min(index for index in log if index > 410)]
        for index in firsts:
            entry = log[index]
            self.assertTrue(entry["found"].all(), index)
            self.assertFalse(entry["fallback"].any(), index)
            for tile, window in HEAD_WINDOWS.items():
                self.assertEqual(present_terms(entry, tile), len(window), (index, tile))
                self.assertEqual(int(entry["winner"][tile]), direct_winner(entry, window), (index, tile))
            self.assertEqual(present_terms(log[index + 1], 0), 5)


class FallbackTest(unittest.TestCase, RuleMixin):
    """R19: a wrapped term with no phase in common with the own term is dropped."""

    @classmethod
    def setUpClass(cls):
        case = locked_stream("r19", 1100, Channel(offset=20e6, noise=2.0, **STILL), seed=83)
        case.at(400).write(PHASE_MASK, 1 | 1 << CENTER)
        cls.narrow = case.commit() + 2
        case.at(750).write(PHASE_MASK, ALL_PHASES)
        cls.wide = case.commit() + 2
        cls.log = case.run(trace=True).core.block_log

    def test_fallback_with_shifted_wrap(self):
        narrow = [index for index in self.log if self.narrow < index < self.wide]
        self.assertGreater(len(narrow), 300)
        falls = np.array([self.log[index]["fallback"] for index in narrow])
        self.assertFalse(falls[:, 2:14].any())
        self.assertGreater(falls[:, [0, 1, 14, 15]].mean(), 0.9)
        for index in narrow:
            entry = self.log[index]
            self.assertTrue(entry["found"].all(), index)
            for tile, window in {**HEAD_WINDOWS, **TAIL_WINDOWS}.items():
                if entry["fallback"][tile]:
                    self.assertEqual(int(entry["winner"][tile]), direct_winner(entry, window), (index, tile))

    def test_mask_changes(self):
        # first narrow block: the held block is wide and leaves a phase in common
        first = self.log[self.narrow]
        self.assertFalse(first["fallback"][0:14].any())
        self.assertTrue(first["eligible"][0:2, CENTER].all())

        # first wide block: the held block is narrow and shifted by one step
        first = self.log[self.wide]
        self.assertFalse(first["fallback"].any())
        for tile in (0, 1):
            eligible = np.flatnonzero(first["eligible"][tile]).tolist()
            self.assertIn(eligible, ([CENTER - 1], [CENTER + 1]))

    def test_rule(self):
        self.check_rule(self.log)


class DirectedFallbackTest(unittest.TestCase):
    """R19: the dropped wrapped terms count for nothing, with the terms set by hand."""

    def block(self, phase, dist):
        enable = np.zeros(PHASES, dtype=bool)
        enable[[0, CENTER]] = True
        return Block(valid=True, capture=100, x=np.zeros((16, 4), dtype=np.int64), kreg=[1024, 0, 0, 0],
                     cos=1024, sin=13, quadrant=0, phase=phase, grad_en=np.ones(16, dtype=bool),
                     dist=dist, dist_valid=np.tile(enable, (16, 1)), cand=np.zeros((16, PHASES, 4), dtype=np.int64))

    def test_wrapped_terms_dropped(self):
        # The own block favours the centre by 50 per term. The held block, one
        # step behind, and the next block, one step ahead, would both tip
        # tiles 0, 1, 14 and 15 to phase 0 if they were counted.
        own = np.zeros((16, PHASES), dtype=np.int64)
        own[:, 0] = 150
        own[:, CENTER] = 100
        held = np.zeros((2, PHASES), dtype=np.int64)
        held[:, CENTER + 1] = 3844
        following = np.zeros((16, PHASES), dtype=np.int64)
        following[:, CENTER - 1] = 3844

        core = Core(trace=True)
        core.last_reset = 0
        own_block = self.block(0x0400, own)
        core.held = (held, own_block.dist_valid[0:2].copy(), 0x0000)
        core.back_end(101, own_block, self.block(0x0800, following))
        entry = core.block_log[101]

        self.assertEqual(entry["fallback"].nonzero()[0].tolist(), [0, 1, 14, 15])
        self.assertTrue((entry["winner"] == CENTER).all())
        for tile in range(16):
            winner, found, fallback = rule_winner(entry["term_dist"][:, tile], entry["term_valid"][:, tile])
            self.assertEqual((winner, found, fallback), (CENTER, True, tile in (0, 1, 14, 15)), tile)

        # the same terms, counted, would pick phase 0
        for tile in (0, 15):
            sums = entry["term_dist"][:, tile].sum(axis=0)
            self.assertLess(sums[0], sums[CENTER])


if __name__ == "__main__":
    unittest.main()
