import math
import os
import re

import numpy as np

# SIZE AND FORMATS
# The number of test phases is read from the RTL package, so that the model
# and the design are always built for the same search.
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "lgn_pkg.sv")
with open(PACKAGE) as package:
    TEST_PHASES = int(re.search(r"localparam int TEST_PHASES\s*=\s*(\d+);", package.read()).group(1))
CENTER = TEST_PHASES // 2
STEP = 1024
SYM_W = 9
COEF_W = 12
ERR_W = 6
ERRY_W = 7
GRAD_W = 16
SOFT_LIMIT = 31
STATE_W = 20
FREQ_W = 24
CLIP_DIST = 31

ONE = 1024
QUARTER = 0x4000
FRAME_LIMIT = 0x2800


# ROUNDING AND SATURATION
def rnd(v, s):
    if s == 0:
        return v
    magnitude = (abs(v) + (1 << (s - 1))) >> s
    return -magnitude if v < 0 else magnitude


def sat(v, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return low if v < low else high if v > high else v


def rnd_array(v, s):
    v = np.asarray(v, dtype=np.int64)
    if s == 0:
        return v
    magnitude = (np.abs(v) + (1 << (s - 1))) >> s
    return np.where(v < 0, -magnitude, magnitude)


def sat_array(v, w):
    return np.clip(v, -(1 << (w - 1)), (1 << (w - 1)) - 1)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


# TEST PHASES
def offset(k):
    return k - CENTER


def rotation_constants(k):
    angle = 2 * math.pi * offset(k) / 64
    return round_half_away(1024 * math.cos(angle)), round_half_away(1024 * math.sin(angle))


PHASE_COS = np.array([rotation_constants(k)[0] for k in range(TEST_PHASES)], dtype=np.int64)
PHASE_SIN = np.array([rotation_constants(k)[1] for k in range(TEST_PHASES)], dtype=np.int64)
OFFSETS = np.arange(TEST_PHASES, dtype=np.int64) - CENTER


def preference(k):
    o = offset(k)
    return 2 * abs(o) - (1 if o < 0 else 0)


PREFERENCE = np.array([preference(k) for k in range(TEST_PHASES)], dtype=np.int64)


# SINE TABLE
SINE_TABLE = [round_half_away(1024 * math.sin(2 * math.pi * (i + 0.5) / 256)) for i in range(64)]


def sincos(angle):
    angle &= 0xFFFF
    quadrant = angle >> 14
    i = (angle >> 8) & 63
    low = SINE_TABLE[i]
    high = SINE_TABLE[63 - i]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def frame_step(phase, quadrant):
    angle = signed(phase - quadrant * QUARTER, 16)
    if angle > FRAME_LIMIT:
        return (quadrant + 1) & 3, angle - QUARTER, True
    if angle < -FRAME_LIMIT:
        return (quadrant - 1) & 3, angle + QUARTER, True
    return quadrant, angle, False


# SLICER AND DISTANCE
def slice_level(v):
    if v >= 32:
        return 48
    if v >= 0:
        return 16
    if v >= -32:
        return -16
    return -48


def slice_array(v):
    return np.where(v >= 32, 48, np.where(v >= 0, 16, np.where(v >= -32, -16, -48)))


def component_distance(v):
    return min(abs(v - slice_level(v)), CLIP_DIST) ** 2


def symbol_distance(u):
    return sum(component_distance(v) for v in u)


def distance_array(u):
    return (np.minimum(np.abs(u - slice_array(u)), CLIP_DIST) ** 2).sum(axis=-1)


# MATRIX
def mix(x, coef):
    x1_re, x1_im, x2_re, x2_im = x
    a_re, a_im, b_re, b_im = coef
    return (
        sat(rnd(a_re * x1_re - a_im * x1_im + b_re * x2_re - b_im * x2_im, 10), SYM_W),
        sat(rnd(a_re * x1_im + a_im * x1_re + b_re * x2_im + b_im * x2_re, 10), SYM_W),
        sat(rnd(-b_re * x1_re - b_im * x1_im + a_re * x2_re + a_im * x2_im, 10), SYM_W),
        sat(rnd(-b_re * x1_im + b_im * x1_re + a_re * x2_im - a_im * x2_re, 10), SYM_W),
    )


def mix_array(x, coef):
    x1_re, x1_im, x2_re, x2_im = (x[..., i] for i in range(4))
    a_re, a_im, b_re, b_im = coef
    return np.stack([
        sat_array(rnd_array(a_re * x1_re - a_im * x1_im + b_re * x2_re - b_im * x2_im, 10), SYM_W),
        sat_array(rnd_array(a_re * x1_im + a_im * x1_re + b_re * x2_im + b_im * x2_re, 10), SYM_W),
        sat_array(rnd_array(-b_re * x1_re - b_im * x1_im + a_re * x2_re + a_im * x2_im, 10), SYM_W),
        sat_array(rnd_array(-b_re * x1_im + b_im * x1_re + a_re * x2_im - a_im * x2_re, 10), SYM_W),
    ], axis=-1)


# ROTATIONS
def rotate(y, cos, sin):
    out = []
    for p in (0, 2):
        re, im = y[p], y[p + 1]
        out += [sat(rnd(re * cos + im * sin, 10), SYM_W), sat(rnd(im * cos - re * sin, 10), SYM_W)]
    return tuple(out)


def rotate_array(y, cos, sin):
    re = y[..., 0::2]
    im = y[..., 1::2]
    rot_re = sat_array(rnd_array(re * cos + im * sin, 10), SYM_W)
    rot_im = sat_array(rnd_array(im * cos - re * sin, 10), SYM_W)
    out = np.empty(rot_re.shape[:-1] + (4,), dtype=np.int64)
    out[..., 0::2] = rot_re
    out[..., 1::2] = rot_im
    return out


def candidate(r, k):
    return rotate(r, int(PHASE_COS[k]), int(PHASE_SIN[k]))


def candidates_array(r):
    """Candidates of every test phase, shape (..., TEST_PHASES, 4)."""
    return rotate_array(r[..., None, :], PHASE_COS[:, None], PHASE_SIN[:, None])


# ERROR AND GRADIENTS
def error_rotation(cos, sin, k):
    c, s = int(PHASE_COS[k]), int(PHASE_SIN[k])
    return sat(rnd(cos * c - sin * s, 10), COEF_W), sat(rnd(sin * c + cos * s, 10), COEF_W)


def gradients(x, z, k, cos, sin):
    d = [slice_level(v) for v in z]
    e = [sat(d[i] - z[i], ERR_W) for i in range(4)]
    w_re, w_im = error_rotation(cos, sin, k)
    ey = []
    for p in (0, 2):
        ey += [sat(rnd(e[p] * w_re - e[p + 1] * w_im, 10), ERRY_W),
               sat(rnd(e[p] * w_im + e[p + 1] * w_re, 10), ERRY_W)]
    x1_re, x1_im, x2_re, x2_im = x
    ey1_re, ey1_im, ey2_re, ey2_im = ey
    g_a_re = sat(rnd(ey1_re * x1_re + ey1_im * x1_im + ey2_re * x2_re + ey2_im * x2_im, 1), GRAD_W)
    g_a_im = sat(rnd(ey1_im * x1_re - ey1_re * x1_im + ey2_re * x2_im - ey2_im * x2_re, 1), GRAD_W)
    g_b_re = sat(rnd(ey1_re * x2_re + ey1_im * x2_im - ey2_re * x1_re - ey2_im * x1_im, 1), GRAD_W)
    g_b_im = sat(rnd(ey1_im * x2_re - ey1_re * x2_im - ey2_re * x1_im + ey2_im * x1_re, 1), GRAD_W)
    residual = (z[1] * d[0] - z[0] * d[1]) + (z[3] * d[2] - z[2] * d[3])
    g_phase = sat(STEP * offset(k) + 2 * residual, GRAD_W)
    return g_a_re, g_a_im, g_b_re, g_b_im, g_phase


def gradients_array(x, z, k, cos, sin):
    """Gradients of a row of tiles, shape (tiles, 5)."""
    d = slice_array(z)
    e = sat_array(d - z, ERR_W)
    c = PHASE_COS[k]
    s = PHASE_SIN[k]
    w_re = sat_array(rnd_array(cos * c - sin * s, 10), COEF_W)
    w_im = sat_array(rnd_array(sin * c + cos * s, 10), COEF_W)
    ey = np.empty_like(e)
    for p in (0, 2):
        ey[:, p] = sat_array(rnd_array(e[:, p] * w_re - e[:, p + 1] * w_im, 10), ERRY_W)
        ey[:, p + 1] = sat_array(rnd_array(e[:, p] * w_im + e[:, p + 1] * w_re, 10), ERRY_W)
    x1_re, x1_im, x2_re, x2_im = (x[:, i] for i in range(4))
    ey1_re, ey1_im, ey2_re, ey2_im = (ey[:, i] for i in range(4))
    residual = (z[:, 1] * d[:, 0] - z[:, 0] * d[:, 1]) + (z[:, 3] * d[:, 2] - z[:, 2] * d[:, 3])
    return np.stack([
        sat_array(rnd_array(ey1_re * x1_re + ey1_im * x1_im + ey2_re * x2_re + ey2_im * x2_im, 1), GRAD_W),
        sat_array(rnd_array(ey1_im * x1_re - ey1_re * x1_im + ey2_re * x2_im - ey2_im * x2_re, 1), GRAD_W),
        sat_array(rnd_array(ey1_re * x2_re + ey1_im * x2_im - ey2_re * x1_re - ey2_im * x1_im, 1), GRAD_W),
        sat_array(rnd_array(ey1_im * x2_re - ey1_re * x2_im - ey2_re * x1_im + ey2_im * x1_re, 1), GRAD_W),
        sat_array(STEP * (k - CENTER) + 2 * residual, GRAD_W),
    ], axis=-1)


# SOFT SYMBOLS
def soft_symbol(z):
    return tuple(min(max(rnd(v, 2), -SOFT_LIMIT), SOFT_LIMIT) for v in z)


def soft_array(z):
    return np.clip(rnd_array(z, 2), -SOFT_LIMIT, SOFT_LIMIT)


def turn_back(soft, quadrant):
    """Turns both polarizations of (..., 4) soft symbols back by `quadrant` quarter turns."""
    re = soft[..., 0::2]
    im = soft[..., 1::2]
    for _ in range(quadrant & 3):
        re, im = im, -re
    out = np.empty_like(soft)
    out[..., 0::2] = re
    out[..., 1::2] = im
    return out


# LOOP
def coefficient(state):
    return sat(rnd(state, 8), COEF_W)


def norm_error(squares):
    return min(max(rnd(squares, 10) - 1024, -512), 1024)


def correction(error, k):
    return -rnd(error * k, 5)


def matrix_update(state, gradient, shift, corr):
    return sat(state + rnd(gradient, shift) + corr, STATE_W)


def frequency_update(freq, g_phase, ki):
    return sat(freq + rnd(g_phase * 256, ki), FREQ_W)


def phase_advance(phase, freq):
    return (phase + rnd(freq, 8)) & 0xFFFF


def phase_update(phase, g_phase, kp):
    return (phase + rnd(g_phase, kp)) & 0xFFFF


# WINDOW WRAP
def wrap_shift(phase_own, phase_source):
    return rnd(signed(phase_own - phase_source, 16), 10)


def shift_vector(dist, valid, delta):
    """Entry k takes entry k + delta of the source, not valid outside 0 .. N-1."""
    shifted_dist = np.zeros_like(dist)
    shifted_valid = np.zeros_like(valid)
    for k in range(TEST_PHASES):
        j = k + delta
        if 0 <= j < TEST_PHASES:
            shifted_dist[..., k] = dist[..., j]
            shifted_valid[..., k] = valid[..., j]
    return shifted_dist, shifted_valid
