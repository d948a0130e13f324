import math
from dataclasses import dataclass

import numpy as np

SYMBOL_RATE = 14.96e9
TILES = 16
LEVELS = np.array([-48, -16, 16, 48])
PHASE_UNITS = 65536


@dataclass
class Channel:
    scale: float = 1.0
    linewidth: float = 0.0          # combined, Hz
    offset: float = 0.0             # Hz
    phase: float = 0.0              # turns at the first symbol
    noise: float = 0.0              # standard deviation per component, input units
    pol_angle: float = 0.1          # rad, mean of the rotation angle
    pol_swing: float = 0.1          # rad
    pol_period: float = 2e5         # symbols per period of the rotation
    pol_retard: float = 0.3         # rad, phase between the two polarizations
    pol_phase: float = 0.0          # rad, Jones phase p of the off-diagonal terms


def qam_symbols(rng, count):
    """Dual-polarization 16QAM, columns x_i, x_q, y_i, y_q."""
    return LEVELS[rng.integers(0, 4, size=(count, 4))]


def carrier_phase(rng, count, channel):
    """Carrier phase in turns per symbol: offset plus Wiener phase noise."""
    n = np.arange(count)
    phase = channel.phase + channel.offset * n / SYMBOL_RATE
    if channel.linewidth > 0:
        sigma = math.sqrt(2 * math.pi * channel.linewidth / SYMBOL_RATE)
        walk = np.cumsum(rng.normal(0.0, sigma, size=count))
        phase = phase + (walk - walk[0]) / (2 * math.pi)
    return phase


def jones(count, channel, start=0):
    """Unitary Jones matrices of a slowly rotating polarization, shape (count, 2, 2).

    [[c, -s e^-jp], [s e^jp, conj(c)]] with c = cos(theta) e^(j alpha), s = sin(theta)
    and p the channel's fixed Jones phase.
    """
    n = np.arange(start, start + count)
    theta = channel.pol_angle + channel.pol_swing * np.sin(2 * math.pi * n / channel.pol_period)
    alpha = channel.pol_retard * np.sin(2 * math.pi * n / (1.7 * channel.pol_period))
    c = np.cos(theta) * np.exp(1j * alpha)
    s = np.sin(theta)
    matrix = np.empty((count, 2, 2), dtype=complex)
    matrix[:, 0, 0] = c
    matrix[:, 0, 1] = -s * np.exp(-1j * channel.pol_phase)
    matrix[:, 1, 0] = s * np.exp(1j * channel.pol_phase)
    matrix[:, 1, 1] = np.conj(c)
    return matrix


def transmit(rng, count, channel, symbols=None, phase=None, start=0):
    """Received symbols before quantization, complex, shape (count, 2)."""
    if symbols is None:
        symbols = qam_symbols(rng, count)
    tx = np.stack([symbols[:, 0] + 1j * symbols[:, 1], symbols[:, 2] + 1j * symbols[:, 3]], axis=1)
    if phase is None:
        phase = carrier_phase(rng, count, channel)
    rx = np.einsum("nij,nj->ni", jones(count, channel, start), tx)
    rx = channel.scale * rx * np.exp(2j * math.pi * phase)[:, None]
    if channel.noise > 0:
        rx = rx + rng.normal(0.0, channel.noise, size=rx.shape) + 1j * rng.normal(0.0, channel.noise, size=rx.shape)
    return rx, symbols, phase


def quantize(rx):
    """8-bit components with saturation, columns x_i, x_q, y_i, y_q."""
    parts = np.stack([rx[:, 0].real, rx[:, 0].imag, rx[:, 1].real, rx[:, 1].imag], axis=1)
    return np.clip(np.round(parts), -128, 127).astype(np.int64)


# VALID PATTERNS
def full_rate(cycles):
    return np.ones(cycles, dtype=np.int64)


def half_rate(cycles, parity=0):
    return ((np.arange(cycles) + parity) % 2 == 0).astype(np.int64)


def bursts(rng, cycles, mean_burst=6, mean_hole=3):
    valid = np.zeros(cycles, dtype=np.int64)
    n = 0
    while n < cycles:
        burst = 1 + rng.geometric(1 / mean_burst)
        valid[n:n + burst] = 1
        n += burst + rng.geometric(1 / mean_hole)
    return valid


# STREAM
def fill(valid, symbols, rng=None, hold=True):
    """Places consecutive symbol blocks on the valid cycles, shape (cycles, 16, 4).

    Cycles with valid low repeat the last block, or carry random bytes when hold is False.
    """
    cycles = len(valid)
    data = np.zeros((cycles, TILES, 4), dtype=np.int64)
    blocks = symbols.reshape(-1, TILES, 4)
    used = 0
    last = np.zeros((TILES, 4), dtype=np.int64)
    for n in range(cycles):
        if valid[n]:
            last = blocks[used]
            used += 1
            data[n] = last
        elif hold:
            data[n] = last
        else:
            data[n] = rng.integers(-128, 128, size=(TILES, 4))
    return data


def stream(rng, valid, channel, symbols=None):
    """Quantized received blocks for a valid pattern, with the carrier running per symbol."""
    count = int(valid.sum()) * TILES
    rx, sent, phase = transmit(rng, count, channel, symbols)
    return quantize(rx), sent, phase


def phase_units(turns):
    return np.round(np.asarray(turns) * PHASE_UNITS).astype(np.int64) & 0xFFFF


def freq_register(offset):
    """Loop frequency F (2^-8 phase units per block) for a carrier offset."""
    return int(round(offset / SYMBOL_RATE * TILES * PHASE_UNITS * 256))
