import unittest

import numpy as np

import arith
import casefile
import cases
import longan
from casefile import Case
from longan import Transfer
from stimulus import Channel
from test_window import RuleMixin

PHASES = arith.TEST_PHASES
WRAP_TILES = [0, 1, 14, 15]
UNLOADED = 1 << 30


class CrossingTest(unittest.TestCase):
    def test_load_edge(self):
        # cfg_clk rise 0 at 1503 ps, clk rises at 535 and 1605 ps: the first clk rise after T is 1
        self.assertEqual(longan.load_edge(0), 3)
        # rise 1 at 5503 ps lies between clk rises 4 (4815 ps) and 5 (5885 ps)
        self.assertEqual(longan.load_edge(1), 7)
        for start in range(200):
            time = longan.cfg_rise(start)
            edge = longan.load_edge(start) - 2
            self.assertTrue(longan.clk_rise(edge - 1) < time < longan.clk_rise(edge))

    def test_spacing_is_enforced(self):
        transfers = [Transfer(2, longan.CFG_RELEASE), Transfer(4, longan.WRITE, longan.COMMIT),
                     Transfer(8, longan.READ, longan.ID)]
        with self.assertRaises(AssertionError):
            longan.plan_transfers(transfers)

    def test_first_request_at_f3(self):
        with self.assertRaises(AssertionError):
            longan.plan_transfers([Transfer(2, longan.CFG_RELEASE), Transfer(3, longan.READ, longan.ID)])


class ResetTest(unittest.TestCase):
    def test_first_accepted_edge(self):
        case = Case("e5", 80, seed=1, reset_cycles=10)
        case.valid[:] = 1
        case.data[:] = np.arange(80)[:, None, None] % 100
        result = case.run()
        lines = np.flatnonzero(result.soft_valid)
        # release seen at E1 = 10, so E5 = 14 is the first accepted line and leaves at 14 + 15
        self.assertEqual(lines[0], 29)
        self.assertEqual(len(lines), 80 - 29)
        self.assertEqual(list(result.check_control[:4]), [0, 0, 0, 0])
        self.assertEqual(result.check_data[28], 0)
        self.assertEqual(result.check_data[29], 1)

    def test_defaults_after_core_reset(self):
        case = Case("defaults", 400, seed=2)
        case.write(longan.LANE_MASK, 0x3333)
        case.commit()
        case.at(100).read_snapshot((longan.STATUS,))
        case.reset(200, 10)
        case.at(260).read_snapshot((longan.STATUS,))
        case.read(longan.LANE_MASK)
        case.run()
        reads = [t.expect for t in case.transfers if t.kind == longan.READ]
        self.assertEqual(reads, [0, 1, 0x3333])

    def test_request_held_by_core_reset(self):
        # rst_n falls between rises 53 and 54 and rises between 56 and 57, so F1 = 57
        rst_n = np.ones(400, dtype=np.int64)
        rst_n[0:10] = 0
        rst_n[200:212] = 0
        self.assertTrue(longan.core_live(rst_n, 55))
        self.assertFalse(longan.core_live(rst_n, 56))
        self.assertTrue(longan.core_live(rst_n, 59))
        self.assertEqual(longan.release_f3(rst_n, 200 * longan.CLK_PERIOD), 59)
        for start in (56, 57, 58):
            self.assertEqual(longan.request_edge(start, rst_n), 59)

        # taken with the pin low and the copy still live, never loaded, so run again
        for start in (54, 55):
            self.assertGreaterEqual(longan.load_edge(start), 204)
            self.assertEqual(longan.request_edge(start, rst_n), 59)

        # taken at rise 53 and loaded just before the core is held, which has no fixed outcome
        with self.assertRaises(AssertionError):
            longan.request_edge(53, rst_n)
        self.assertEqual(longan.request_edge(40, rst_n), 40)

    def test_commit_during_core_reset(self):
        case = Case("held", 500, seed=3)
        case.reset(200, 12)
        case.write(longan.LANE_MASK, 0x3333)
        case.at_rise(57).commit()
        case.read_snapshot((longan.STATUS,))
        case.read(longan.LANE_MASK)
        case.run()
        self.assertEqual(case.transfers[-3].start, 59 + casefile.SPACING["handshake"])
        reads = [t.expect for t in case.transfers if t.kind == longan.READ]
        self.assertEqual(reads, [0, 0x3333])
        self.assertEqual(case.result.core.config.lane_mask, 0x3333)


class PhaseMaskTest(unittest.TestCase):
    def test_centre_phase_stays_enabled(self):
        centre = 1 << arith.CENTER
        every = (1 << arith.TEST_PHASES) - 1
        case = Case("centre", 400, seed=4)
        cases.traffic(case, np.arange(cases.START, 400), Channel(noise=2.0))
        case.read(longan.PHASE_MASK)
        case.write(longan.PHASE_MASK, every ^ centre)
        case.read(longan.PHASE_MASK)
        case.write(longan.PHASE_MASK, 0)
        case.read(longan.PHASE_MASK)
        edge = case.commit()
        result = case.run(trace=True)
        reads = [t.expect for t in case.transfers if t.kind == longan.READ]
        self.assertEqual(reads, [every, every, centre])

        log = result.core.block_log
        weights = 1 << np.arange(arith.TEST_PHASES)
        enables = {index: int(np.dot(entry["enable"], weights)) for index, entry in log.items()}
        self.assertTrue(all(enables[i] == every for i in enables if i < edge + 2))
        self.assertTrue(all(enables[i] == centre for i in enables if i >= edge + 2))
        self.assertTrue(all(log[i]["found"].all() and (log[i]["winner"] == arith.CENTER).all()
                            for i in log if i >= edge + 2))


def window_sums(entry):
    """Sums of every phase over the terms that the tile counts, disabled phases included."""
    valid = entry["term_valid"]
    present = valid.any(axis=2)
    matching = (valid == valid[2]).all(axis=2)
    counted = np.where(entry["fallback"][None, :], matching, present)
    return (entry["term_dist"] * counted[..., None]).sum(axis=0)


def decided_sums(log):
    """Sum registers of every tile as the decision sees them, by block.

    A phase's register loads only in blocks where the phase is eligible and
    otherwise keeps the sum of the last such block. A register not loaded
    since reset never counts as smaller.
    """
    registers = np.full((16, PHASES), UNLOADED, dtype=np.int64)
    seen = {}
    for index in sorted(log):
        entry = log[index]
        registers = np.where(entry["eligible"], window_sums(entry), registers)
        seen[index] = registers
    return seen


def mask_runs(log, mask):
    """Runs of consecutive blocks taken with the given phase mask."""
    runs = []
    for index in sorted(log):
        if int(np.dot(log[index]["enable"], 1 << np.arange(PHASES))) != mask:
            continue
        if runs and runs[-1][-1] == index - 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


class QuadrantCaseTest(unittest.TestCase, RuleMixin):
    """R19: the quadrant run falls back in the wrap tiles, and a masked or shifted phase never counts."""

    @classmethod
    def setUpClass(cls):
        cls.log = cases.quadrant().run(trace=True).core.block_log
        cls.seen = decided_sums(cls.log)
        cls.tie, cls.open = mask_runs(cls.log, cases.EDGE_AND_CENTRE)
        (cls.top,) = mask_runs(cls.log, cases.TOP_AND_CENTRE)

    def winner_sums(self, index):
        return self.seen[index][np.arange(16), self.log[index]["winner"]]

    def test_fallback_in_wrap_tiles(self):
        moving = set(self.open) | set(self.top)
        for index, entry in self.log.items():
            self.assertFalse(np.delete(entry["fallback"], WRAP_TILES).any(), index)
            self.assertTrue(index in moving or not entry["fallback"].any(), index)
        open_falls = np.array([self.log[index]["fallback"] for index in self.open])
        self.assertTrue((open_falls[:, WRAP_TILES].sum(axis=0) > 150).all(), open_falls.sum(axis=0))
        self.check_rule({index: self.log[index] for index in sorted(moving)})

    def test_masked_phase_in_fallback(self):
        # Phase -2 is masked and its distances hold. If the fallback made it
        # eligible, its register would load the sum of those held distances,
        # so that sum and the one the register keeps must both beat the winner.
        k = arith.CENTER - 2
        blocks = 0
        for index in self.open:
            entry = self.log[index]
            self.assertFalse(entry["enable"][k])
            tiles = np.flatnonzero(entry["fallback"])
            loaded = window_sums(entry)[tiles, k]
            kept = self.seen[index][tiles, k]
            winners = self.winner_sums(index)[tiles]
            blocks += bool(((loaded < winners) & (kept < winners)).any())
        self.assertGreater(blocks, 150)

    def test_masked_top_phase(self):
        k = PHASES - 1
        blocks = 0
        for index in self.tie:
            self.assertFalse(self.log[index]["enable"][k])
            self.assertFalse(self.log[index]["fallback"].any())
            blocks += bool((self.seen[index][:, k] < self.winner_sums(index)).any())
        self.assertGreater(blocks, 300)

    def test_top_phase_alone(self):
        k = PHASES - 1
        blocks = 0
        for index in self.top:
            entry = self.log[index]
            alone = (entry["eligible"] == (np.arange(PHASES) == k)).all(axis=1)
            self.assertFalse(alone[2:14].any())
            self.assertTrue((entry["winner"][alone] == k).all())
            blocks += bool(alone[[14, 15]].all())
        self.assertGreater(blocks, 80)


class FormatTest(unittest.TestCase):
    def test_stim_line(self):
        data = np.zeros((16, 4), dtype=np.int64)
        data[0] = (1, 2, 3, -1)
        data[15, 3] = -128
        line = casefile.stim_line(1, 1, data).strip()
        self.assertEqual(len(line), 129)
        value = int(line, 16)
        self.assertEqual(value >> 512, 3)
        self.assertEqual(value & 0xFFFFFFFF, 0xFF030201)
        self.assertEqual((value >> (32 * 15 + 24)) & 0xFF, 0x80)

    def test_expect_line(self):
        soft = np.zeros((16, 4), dtype=np.int64)
        soft[0] = (12, -4, 4, -12)
        soft[15, 3] = -1
        line = casefile.expect_line(1, 1, 0, 1, soft).strip()
        self.assertEqual(len(line), 98)
        value = int(line, 16)
        self.assertEqual(value >> 384, 0b1101)
        self.assertEqual(value & 0xFFFFFF, (0x34 << 18) | (4 << 12) | (0x3C << 6) | 12)
        self.assertEqual((value >> (24 * 15 + 18)) & 0x3F, 0x3F)

    def test_cfg_line(self):
        transfer = Transfer(0x123, longan.READ, longan.ID, 0, 0xFFFF0000, 0x4C470100 | arith.TEST_PHASES)
        line = casefile.cfg_line(transfer).strip()
        self.assertEqual(line, "00000123" "01" "0000" "00000000" "4c4701%02x" % arith.TEST_PHASES + "ffff0000")


if __name__ == "__main__":
    unittest.main()
