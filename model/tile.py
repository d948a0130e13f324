from dataclasses import dataclass

import arith
from arith import CENTER, PREFERENCE, TEST_PHASES, signed

# PORT WIDTHS
DIST_W = 12
WIN_W = TEST_PHASES * (DIST_W + 1)
INPUTS = (
    ("rst_n", 1), ("in_valid", 1), ("in_data", 32),
    ("coef_a_re", 12), ("coef_a_im", 12), ("coef_b_re", 12), ("coef_b_im", 12),
    ("coef_cos", 12), ("coef_sin", 12), ("ctl_grad_en", 1), ("ctl_phase_en", TEST_PHASES),
    ("win_prev1", WIN_W), ("win_prev2", WIN_W), ("win_next1", WIN_W), ("win_next2", WIN_W),
    ("scan_en", 1),
)
OUTPUTS = (
    ("win_out", WIN_W), ("win_out_early", WIN_W), ("out_valid", 1), ("out_data", 24),
    ("grad_valid", 1), ("grad_a_re", 16), ("grad_a_im", 16), ("grad_b_re", 16), ("grad_b_im", 16),
    ("grad_phase", 16),
)

# PIPELINE EDGES
# A symbol taken by the input register at edge 0 shows on each output after
# these edges. The neighbours' vectors are taken from the pins at edge 8.
EARLY_EDGE = 6
WIN_EDGE = 7
PINS_EDGE = 8
OUT_EDGE = 13
GRAD_EDGE = 14


def unpack(word, fields):
    values = {}
    shift = sum(width for _, width in fields)
    for name, width in fields:
        shift -= width
        values[name] = (word >> shift) & ((1 << width) - 1)
    return values


def pack(values, fields):
    word = 0
    for name, width in fields:
        value = values[name]
        assert 0 <= value < (1 << width), f"{name} = {value} does not fit {width} bits"
        word = (word << width) | value
    return word


def split_vector(vector):
    """A distance vector as (valid bits, list of N distances)."""
    dist = [(vector >> (DIST_W * k)) & ((1 << DIST_W) - 1) for k in range(TEST_PHASES)]
    return vector >> (DIST_W * TEST_PHASES), dist


def join_vector(valid, dist):
    vector = valid << (DIST_W * TEST_PHASES)
    for k in range(TEST_PHASES):
        if (valid >> k) & 1:
            vector |= dist[k] << (DIST_W * k)
    return vector


@dataclass
class Symbol:
    x: tuple
    cos: int
    sin: int
    grad_en: int
    phase_en: int
    cand: dict
    dist: list
    soft: int = 0
    grads: tuple = (0, 0, 0, 0, 0)
    found: bool = False


# FRONT END
def take_symbol(ports):
    word = ports["in_data"]
    x = tuple(signed((word >> (8 * i)) & 0xFF, 8) for i in range(4))
    coef = tuple(signed(ports[name], 12) for name in ("coef_a_re", "coef_a_im", "coef_b_re", "coef_b_im"))
    cos = signed(ports["coef_cos"], 12)
    sin = signed(ports["coef_sin"], 12)
    r = arith.rotate(arith.mix(x, coef), cos, sin)
    phase_en = ports["ctl_phase_en"]
    cand = {}
    dist = [0] * TEST_PHASES
    for k in range(TEST_PHASES):
        if (phase_en >> k) & 1:
            cand[k] = arith.candidate(r, k)
            dist[k] = arith.symbol_distance(cand[k])
    return Symbol(x=x, cos=cos, sin=sin, grad_en=ports["ctl_grad_en"], phase_en=phase_en, cand=cand, dist=dist)


# WINDOW AND DECISION
def decide(symbol, ports):
    """Winner, soft symbol and gradients, with the neighbours' vectors as the pins give them."""
    terms = [split_vector(ports["win_prev2"]), split_vector(ports["win_prev1"]), (symbol.phase_en, symbol.dist),
             split_vector(ports["win_next1"]), split_vector(ports["win_next2"])]
    own = symbol.phase_en
    present = [valid != 0 for valid, _ in terms]
    present[2] = True
    common = (1 << TEST_PHASES) - 1
    for (valid, _), here in zip(terms, present):
        if here:
            common &= valid
    if common == 0:
        # The present terms share no phase: only those equal to the own term count.
        counted = [here and valid == own for (valid, _), here in zip(terms, present)]
        eligible = own
    else:
        counted = present
        eligible = common

    best = None
    for k in range(TEST_PHASES):
        if not (eligible >> k) & 1:
            continue
        total = sum(dist[k] for (_, dist), use in zip(terms, counted) if use)
        key = total * 16 + int(PREFERENCE[k])
        if best is None or key < best[0]:
            best = (key, k)
    symbol.found = best is not None
    winner = best[1] if best is not None else CENTER
    z = symbol.cand.get(winner)
    if z is None:
        return
    soft = arith.soft_symbol(z)
    symbol.soft = sum((value & 0x3F) << (6 * i) for i, value in enumerate(soft))
    grads = arith.gradients(symbol.x, z, winner, symbol.cos, symbol.sin)
    symbol.grads = tuple(value & 0xFFFF for value in grads)


# TILE AT ITS PORTS
class TilePorts:
    """One tile, edge by edge. The registered rst_n clears every symbol in flight."""

    def __init__(self):
        self.rst_n_q = None
        self.known = False
        self.line = [None] * (GRAD_EDGE + 1)

    def edge(self, ports):
        if self.rst_n_q == 0:
            self.known = True
            self.line = [None] * (GRAD_EDGE + 1)
        else:
            entering = take_symbol(ports) if ports["in_valid"] else None
            self.line = [entering] + self.line[:-1]
            pinned = self.line[PINS_EDGE]
            if pinned is not None:
                decide(pinned, ports)
        self.rst_n_q = ports["rst_n"]
        return self.outputs()

    def outputs(self):
        early = self.line[EARLY_EDGE]
        win = self.line[WIN_EDGE]
        out = self.line[OUT_EDGE]
        grad = self.line[GRAD_EDGE]
        grad_valid = int(grad is not None and grad.grad_en == 1 and grad.found)
        values = {
            "win_out": join_vector(win.phase_en, win.dist) if win else 0,
            "win_out_early": join_vector(early.phase_en, early.dist) if early else 0,
            "out_valid": int(out is not None),
            "out_data": out.soft if out else 0,
            "grad_valid": grad_valid,
        }
        for i, name in enumerate(("grad_a_re", "grad_a_im", "grad_b_re", "grad_b_im", "grad_phase")):
            values[name] = grad.grads[i] if grad_valid else 0
        return values


def expected_outputs(input_words):
    """Expected output word for every recorded input line, with a compare flag on top.

    Line n holds the inputs just before edge n and the outputs just before it,
    which edge n - 1 set. Nothing is compared before the first reset edge.
    """
    tile = TilePorts()
    expected = [0]
    for word in input_words[:-1]:
        values = tile.edge(unpack(word, INPUTS))
        flag = int(tile.known)
        expected.append((flag << sum(width for _, width in OUTPUTS)) | pack(values, OUTPUTS))
    return expected
