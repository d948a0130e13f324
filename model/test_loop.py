import unittest
from unittest import mock

import numpy as np

import arith
import cases
from casefile import Case
from longan import LANE_MASK, PHASE_MASK, SNAP_FREQ
from stimulus import Channel, freq_register

ALL_PHASES = (1 << arith.TEST_PHASES) - 1

STILL = dict(pol_angle=0.05, pol_swing=0.0, pol_retard=0.0)
NORM_LIMIT = 2.0 ** -6


def locked_stream(name, cycles, channel, seed, rate=1, preset=True, symbols=None):
    """A case with traffic from START and, for an offset, the loop preset near its steady state."""
    case = Case(name, cycles, seed)
    times = np.arange(cases.START, cycles, rate)
    phase = cases.carrier(case, times, channel)
    if preset:
        cases.preset(case, freq_register(channel.offset), lambda edge: cases.phase_at(phase, times, edge + 2))
    cases.traffic(case, times, channel, phase, symbols)
    return case


def norms(result):
    return np.array([sum(v * v for v in trace["kreg"]) for trace in result.traces]) / 2.0 ** 20


def slice_error(result, first=0, last=None):
    """Mean squared distance of the soft symbols from their grid (levels -12, -4, 4, 12)."""
    lines = np.flatnonzero(result.soft_valid)
    lines = lines[(lines >= first) & (lines < (last or len(result.soft_valid)))]
    soft = result.soft_data[lines]
    grid = np.where(soft >= 8, 12, np.where(soft >= 0, 4, np.where(soft >= -8, -4, -12)))
    return float(((soft - grid) ** 2).mean())


def one_phase_winner(log, index, tile):
    """Winner of a search that rotates all five window symbols with the own block's set."""
    own = log[index]
    symbols = np.concatenate([log[index - 1]["x"], own["x"], log[index + 1]["x"]])
    rotated = arith.rotate_array(arith.mix_array(symbols, own["kreg"]), own["cos"], own["sin"])
    dist = arith.distance_array(arith.candidates_array(rotated))
    window = dist[14 + tile:19 + tile].sum(axis=0)
    return int(np.argmin(window * 16 + arith.PREFERENCE))


def wrap_agreement(log, first, tiles=(0, 1, 14, 15)):
    agree = total = 0
    for index in sorted(log):
        if index < first or index - 1 not in log or index + 1 not in log:
            continue
        for tile in tiles:
            total += 1
            agree += one_phase_winner(log, index, tile) == int(log[index]["winner"][tile])
    return agree / total


class NormalizationTest(unittest.TestCase):
    """R1: |a|^2 + |b|^2 of every broadcast set stays within 2^-6 of one after convergence."""

    def test_input_scales(self):
        for scale, noise in ((0.95, 0.0), (1.00, 3.0), (1.05, 0.0)):
            with self.subTest(scale=scale):
                case = locked_stream("r1", 1500, Channel(scale=scale, noise=noise, linewidth=100e3), seed=11)
                result = case.run(trace=True)
                settled = norms(result)[500:]
                self.assertLess(np.abs(settled - 1).max(), NORM_LIMIT)
                self.assertLess(slice_error(result, 500), 1.5)


class RandomStartTest(unittest.TestCase):
    """R6: a random loop state converges."""

    def test_random_states(self):
        rng = np.random.default_rng(21)
        for trial in range(4):
            state = [int(v) for v in rng.integers(-(1 << 19), 1 << 19, size=4)]
            phase = int(rng.integers(0, 1 << 16))

            def start(core, cycle):
                if cycle == 20:
                    core.state = list(state)
                    core.phase = phase

            with self.subTest(trial=trial, state=state):
                case = locked_stream("r6", 2000, Channel(noise=2.0, **STILL), seed=30 + trial, preset=False)
                result = case.run(trace=True, hook=start)
                values = norms(result)
                self.assertGreater(np.abs(values[21:40] - 1).max(), NORM_LIMIT)
                self.assertLess(np.abs(values[1200:] - 1).max(), NORM_LIMIT)


class QuadrantTest(unittest.TestCase):
    """R3: no flag while the carrier sits at 0x3FA5, one flag per quarter turn under an offset."""

    def test_held_carrier(self):
        channel = Channel(phase=0x3FA5 / 65536, **STILL)
        case = Case("r3", 10000, seed=41)
        cases.preset(case, 0, 0x3FA5)
        cases.traffic(case, np.arange(cases.START, case.cycles), channel)
        result = case.run(trace=True)
        flags = np.flatnonzero(result.soft_qjump)
        self.assertLessEqual(len(flags), 2)
        self.assertTrue((flags < 200).all(), flags)
        phases = np.array([trace["phase"] for trace in result.traces[200:]])
        self.assertTrue((np.abs(phases - 0x3FA5) < 0x400).all())
        self.assertTrue(((phases < 0x4000) & (phases > 0x3F00)).any() and (phases >= 0x3FA5).any())

    def test_offset_flags(self):
        case = locked_stream("r3", 1500, Channel(offset=20e6, **STILL), seed=42)
        result = case.run(trace=True)
        steps = np.array([trace["steps"] for trace in result.traces])
        phases = np.unwrap(np.array([trace["phase"] for trace in result.traces]) * 2 * np.pi / 65536)
        turns = (phases[-1] - phases[200]) / (np.pi / 2)
        flags = int(result.soft_qjump[200 + 16:].sum())
        self.assertAlmostEqual(steps[-1] - steps[200], turns, delta=1.0)
        self.assertAlmostEqual(flags, steps[-17] - steps[200], delta=1)
        self.assertTrue((result.soft_valid[result.soft_qjump == 1] == 1).all())
        self.assertGreater(flags, 50)


class WindowWrapTest(unittest.TestCase):
    """R4: the wrapped window terms follow the search that uses one phase."""

    def run_offset(self, offset, shift=True):
        case = locked_stream("r4", 1000, Channel(offset=offset, phase=0.01, **STILL), seed=51)
        if shift:
            return case.run(trace=True)
        with mock.patch.object(arith, "wrap_shift", lambda own, source: 0):
            return case.run(trace=True)

    def test_noise_free_10mhz(self):
        result = self.run_offset(10e6)
        log = result.core.block_log
        self.assertEqual(wrap_agreement(log, 300, tiles=range(2, 14)), 1.0)
        self.assertGreater(wrap_agreement(log, 300), 0.8)
        self.assertLess(slice_error(result, 300), 0.2)

    def test_shift_at_30mhz(self):
        shifted = wrap_agreement(self.run_offset(30e6).core.block_log, 300)
        unshifted = wrap_agreement(self.run_offset(30e6, shift=False).core.block_log, 300)
        self.assertGreater(shifted, 0.98)
        self.assertLess(unshifted, 0.6)


class ZerosTest(unittest.TestCase):
    """R10: valid zeros leave the frequency alone, and the loop locks again afterwards."""

    def test_zeros_then_qam(self):
        case = Case("r10", 2600, seed=61)
        channel = Channel(offset=2e6, noise=2.0, **STILL)
        times = np.arange(cases.START, case.cycles)
        symbols = np.random.default_rng(62).choice([-48, -16, 16, 48], size=(len(times) * 16, 4))
        symbols.reshape(-1, 16, 4)[300 - cases.START:2300 - cases.START] = 0
        phase = cases.carrier(case, times, channel)
        cases.preset(case, freq_register(channel.offset), lambda edge: cases.phase_at(phase, times, edge + 2))
        cases.traffic(case, times, channel, phase, symbols)
        case.data[300:2300] = 0
        case.at(1000).read_snapshot((SNAP_FREQ,))
        case.at(2200).read_snapshot((SNAP_FREQ,))
        result = case.run(trace=True)
        freq = np.array([trace["freq"] for trace in result.traces])
        self.assertEqual(len(set(freq[320:2319])), 1)
        reads = [t.expect for t in case.transfers if t.kind == 1]
        self.assertEqual(reads, [freq[330]] * 2)
        self.assertLess(slice_error(result, 2300 + 15 + 100), 1.0)


class MaskTest(unittest.TestCase):
    """R7: a mask applies from the block that enters the tiles at L + 2, on every term."""

    def test_mask_changes(self):
        case = locked_stream("r7", 1400, Channel(offset=3e6, noise=3.0, linewidth=100e3), seed=71)
        edges = {}
        for at, address, value in ((400, LANE_MASK, 0x3333), (700, PHASE_MASK, ALL_PHASES >> 1), (1000, PHASE_MASK, ALL_PHASES)):
            case.at(at).write(address, value)
            edges[(address, value)] = case.commit()
        result = case.run(trace=True)
        log = result.core.block_log

        lane = edges[(LANE_MASK, 0x3333)]
        masks = {index: int(np.dot(entry["grad_en"], 1 << np.arange(16))) for index, entry in log.items()}
        self.assertTrue(all(masks[i] == 0x1111 for i in masks if i <= lane + 1))
        self.assertTrue(all(masks[i] == 0x3333 for i in masks if i >= lane + 2))

        off = edges[(PHASE_MASK, ALL_PHASES >> 1)] + 2
        on = edges[(PHASE_MASK, ALL_PHASES)] + 2
        for index, entry in log.items():
            eligible = entry["eligible"][:, arith.TEST_PHASES - 1]
            if off <= index < on:
                self.assertFalse(eligible.any(), index)
            if index == on:
                self.assertFalse(eligible[0:2].any())
                self.assertTrue(eligible[2:14].all())
        self.assertLess(slice_error(result, 300), 1.5)


if __name__ == "__main__":
    unittest.main()
