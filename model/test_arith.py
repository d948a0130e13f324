import math
import unittest

import numpy as np

import arith
from arith import rnd, sat


class RoundingTest(unittest.TestCase):
    def test_rnd_ties_away_from_zero(self):
        cases = [((5, 1), 3), ((-5, 1), -3), ((3, 1), 2), ((-3, 1), -2), ((4, 1), 2),
                 ((7, 2), 2), ((6, 2), 2), ((-6, 2), -2), ((-2, 2), -1), ((5, 2), 1), ((5, 0), 5), ((-1, 1), -1)]
        for (value, shift), expected in cases:
            self.assertEqual(rnd(value, shift), expected, (value, shift))

    def test_sat(self):
        self.assertEqual(sat(300, 9), 255)
        self.assertEqual(sat(-300, 9), -256)
        self.assertEqual(sat(-256, 9), -256)
        self.assertEqual(sat(40, 6), 31)
        self.assertEqual(sat(-33, 6), -32)

    def test_array_forms_match(self):
        rng = np.random.default_rng(1)
        values = rng.integers(-(1 << 22), 1 << 22, size=2000)
        for shift in (0, 1, 2, 5, 8, 10):
            expected = [rnd(int(v), shift) for v in values]
            self.assertEqual(list(arith.rnd_array(values, shift)), expected)
        self.assertEqual(list(arith.sat_array(values, 12)), [sat(int(v), 12) for v in values])


class SineTableTest(unittest.TestCase):
    def reference(self, phase):
        """cos and sin at the centre of the table bin that holds the phase."""
        angle = 2 * math.pi * ((phase >> 8) + 0.5) / 256
        return arith.round_half_away(1024 * math.cos(angle)), arith.round_half_away(1024 * math.sin(angle))

    def test_r5_phases(self):
        expected = {0x0000: (1024, 13), 0x00FF: (1024, 13), 0x3F00: (13, 1024), 0x3FFF: (13, 1024)}
        for phase, values in expected.items():
            self.assertEqual(arith.sincos(phase), values, hex(phase))
            self.assertEqual(arith.sincos(phase), self.reference(phase), hex(phase))

    def test_every_bin(self):
        for phase in range(0, 65536, 37):
            self.assertEqual(arith.sincos(phase), self.reference(phase), hex(phase))

    def test_table_ends(self):
        self.assertEqual(arith.SINE_TABLE[0:2], [13, 38])
        self.assertEqual(arith.SINE_TABLE[63], 1024)
        self.assertEqual(len(arith.SINE_TABLE), 64)


class FrameTest(unittest.TestCase):
    def test_hysteresis(self):
        self.assertEqual(arith.frame_step(0x2800, 0), (0, 0x2800, False))
        self.assertEqual(arith.frame_step(0x2801, 0), (1, 0x2801 - 0x4000, True))
        self.assertEqual(arith.frame_step(0x3FA5, 0), (1, -0x5B, True))
        self.assertEqual(arith.frame_step(0x3FA5, 1), (1, -0x5B, False))
        self.assertEqual(arith.frame_step(0xD7FF, 0), (3, -0x2801 + 0x4000, True))
        self.assertEqual(arith.frame_step(0x0000, 3), (0, 0, True))

    def test_one_step_per_cycle(self):
        quadrant, angle, stepped = arith.frame_step(0x8000, 0)
        self.assertTrue(stepped)
        self.assertEqual(quadrant, 3)
        self.assertEqual(angle, -0x8000 + 0x4000)


class SearchTest(unittest.TestCase):
    def test_phase_constants_match_package(self):
        package_cos = [903, 946, 980, 1004, 1019, 1024, 1019, 1004, 980, 946]
        package_sin = [-483, -392, -297, -200, -100, 0, 100, 200, 297, 392]
        for k in range(arith.TEST_PHASES):
            index = arith.offset(k) + 5
            self.assertEqual(arith.rotation_constants(k), (package_cos[index], package_sin[index]))

    def test_preference_order(self):
        order = sorted(range(arith.TEST_PHASES), key=lambda k: arith.PREFERENCE[k])
        expected = [0]
        for magnitude in range(1, arith.TEST_PHASES):
            expected += [-magnitude, magnitude]
        expected = [o for o in expected if -arith.CENTER <= o < arith.TEST_PHASES - arith.CENTER]
        self.assertEqual([arith.offset(k) for k in order], expected)

    def test_slicer_boundaries(self):
        for value, level in ((32, 48), (31, 16), (0, 16), (-1, -16), (-32, -16), (-33, -48), (255, 48), (-256, -48)):
            self.assertEqual(arith.slice_level(value), level, value)
        self.assertEqual(arith.component_distance(255), 31 * 31)
        self.assertEqual(arith.symbol_distance((0, 0, 0, 0)), 4 * 256)

    def test_wrap_shift(self):
        self.assertEqual(arith.wrap_shift(0x0200, 0x0000), 1)
        self.assertEqual(arith.wrap_shift(0x01FF, 0x0000), 0)
        self.assertEqual(arith.wrap_shift(0x0000, 0x0200), -1)
        self.assertEqual(arith.wrap_shift(0x0100, 0xFD00), 1)
        phases = arith.TEST_PHASES
        dist = np.arange(phases)
        valid = np.ones(phases, dtype=bool)
        shifted, shifted_valid = arith.shift_vector(dist, valid, 2)
        self.assertEqual(list(shifted[:phases - 2]), list(range(2, phases)))
        self.assertEqual(list(shifted_valid), [True] * (phases - 2) + [False] * 2)


class HandExampleTest(unittest.TestCase):
    """A symbol worked through the formulas by hand at the reset coefficients."""

    def test_reset_coefficients(self):
        x = (48, -16, 16, 48)
        y = arith.mix(x, (1024, 0, 0, 0))
        self.assertEqual(y, x)
        # 48*1024 - 16*13 = 48944 -> 47.80; -16*1024 - 48*13 = -17008 -> -16.61
        r = arith.rotate(y, 1024, 13)
        self.assertEqual(r, (48, -17, 17, 48))
        self.assertEqual(arith.candidate(r, arith.CENTER), r)
        self.assertEqual(arith.symbol_distance(r), 2)
        # residual per polarization -17*48 - 48*(-16) = -48 and 48*16 - 17*48 = -48
        grads = arith.gradients(x, r, arith.CENTER, 1024, 13)
        self.assertEqual(grads[4], -192)
        self.assertEqual(arith.soft_symbol(r), (12, -4, 4, 12))

    def test_mixing_rounds_once(self):
        # a = 0.5 + 0.25j: 512*7 - 256*(-3) = 4352 -> 4.25 -> 4, 512*(-3) + 256*7 = 256 -> 0.25 -> 0
        self.assertEqual(arith.mix((7, -3, 0, 0), (512, 256, 0, 0))[0:2], (4, 0))
        # -conj(b) x1 with b = 1 and x1 = 5 - 2j gives -5 + 2j
        self.assertEqual(arith.mix((5, -2, 0, 0), (0, 0, 1024, 0))[2:4], (-5, 2))

    def test_error_rotation(self):
        # w at the applied angle 0 and offset -1: cos C = 1024*1019, sin C = 13*1019
        w_re, w_im = arith.error_rotation(1024, 13, arith.CENTER - 1)
        self.assertEqual(w_re, rnd(1024 * 1019 - 13 * -100, 10))
        self.assertEqual(w_im, rnd(13 * 1019 + 1024 * -100, 10))
        self.assertEqual((w_re, w_im), (1020, -87))


class SoftSymbolTest(unittest.TestCase):
    def test_symmetric_range(self):
        # rnd(-126, 2) = -32 and rnd(-256, 2) = -64 both stop at -31
        z = (255, -256, -126, -125)
        self.assertEqual(arith.soft_symbol(z), (31, -31, -31, -31))
        self.assertEqual(arith.soft_symbol((125, 126, -2, 2)), (31, 31, -1, 1))
        self.assertEqual(tuple(arith.soft_array(np.array(z))), arith.soft_symbol(z))

    def test_quarter_turns(self):
        soft = np.array([1, 2, 3, 4])
        expected = {0: [1, 2, 3, 4], 1: [2, -1, 4, -3], 2: [-1, -2, -3, -4], 3: [-2, 1, -4, 3]}
        for quadrant, values in expected.items():
            self.assertEqual(list(arith.turn_back(soft, quadrant)), values, quadrant)

    def test_turns_back_the_frame(self):
        # Each step of Q takes a quarter turn off the applied angle, so the
        # candidate comes out turned forward by j once per step.
        r = (40, -20, -9, 33)
        for quadrant in range(4):
            turned = list(r)
            for _ in range(quadrant):
                turned = [-turned[1], turned[0], -turned[3], turned[2]]
            soft = np.array(arith.soft_symbol(turned))
            self.assertEqual(tuple(arith.turn_back(soft, quadrant)), arith.soft_symbol(r), quadrant)


class VectorFormTest(unittest.TestCase):
    def test_scalar_and_array_agree(self):
        rng = np.random.default_rng(7)
        for _ in range(200):
            x = rng.integers(-128, 128, size=(16, 4))
            coef = tuple(int(v) for v in rng.integers(-2048, 2048, size=4))
            cos, sin = (int(v) for v in rng.integers(-2048, 2048, size=2))
            y = arith.mix_array(x, coef)
            r = arith.rotate_array(y, cos, sin)
            cand = arith.candidates_array(r)
            dist = arith.distance_array(cand)
            k = rng.integers(0, arith.TEST_PHASES, size=16)
            z = cand[np.arange(16), k]
            grads = arith.gradients_array(x, z, k, cos, sin)
            for t in range(16):
                xt = tuple(int(v) for v in x[t])
                yt = arith.mix(xt, coef)
                rt = arith.rotate(yt, cos, sin)
                self.assertEqual(tuple(y[t]), yt)
                self.assertEqual(tuple(r[t]), rt)
                for j in range(arith.TEST_PHASES):
                    ut = arith.candidate(rt, j)
                    self.assertEqual(tuple(cand[t, j]), ut)
                    self.assertEqual(dist[t, j], arith.symbol_distance(ut))
                zt = arith.candidate(rt, int(k[t]))
                self.assertEqual(tuple(grads[t]), arith.gradients(xt, zt, int(k[t]), cos, sin))
                self.assertEqual(tuple(arith.soft_array(z[t])), arith.soft_symbol(zt))


if __name__ == "__main__":
    unittest.main()
