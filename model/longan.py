from dataclasses import dataclass, field

import numpy as np

import arith
from arith import CENTER, TEST_PHASES, signed

TILES = 16

# REGISTER MAP
ID = 0x000
CTRL = 0x004
LANE_MASK = 0x008
PHASE_MASK = 0x00C
GAIN = 0x010
PHASE_INIT = 0x014
FREQ_INIT = 0x018
A_INIT = 0x01C
B_INIT = 0x020
COMMIT = 0x040
SNAPSHOT = 0x044
STATUS = 0x048
SNAP_PHASE = 0x04C
SNAP_FREQ = 0x050
SNAP_A = 0x054
SNAP_B = 0x058
SNAP_QSTEPS = 0x05C

ID_VALUE = 0x4C470100 | TEST_PHASES
SHADOW_MASK = {
    CTRL: 0x3,
    LANE_MASK: 0xFFFF,
    PHASE_MASK: (1 << TEST_PHASES) - 1,
    GAIN: 0x1F1F1F1F,
    PHASE_INIT: 0xFFFF,
    FREQ_INIT: 0xFFFFFF,
    A_INIT: 0x0FFF0FFF,
    B_INIT: 0x0FFF0FFF,
}
SHADOW_DEFAULT = {
    CTRL: 0,
    LANE_MASK: 0x1111,
    PHASE_MASK: (1 << TEST_PHASES) - 1,
    GAIN: 0x0F070303,
    PHASE_INIT: 0,
    FREQ_INIT: 0,
    A_INIT: 0x00000400,
    B_INIT: 0,
}
SHADOW_FIXED = {PHASE_MASK: 1 << CENTER}      # bits that read 1 and ignore writes
SNAPSHOT_REGISTERS = (STATUS, SNAP_PHASE, SNAP_FREQ, SNAP_A, SNAP_B, SNAP_QSTEPS)

# TRANSFER KINDS
WRITE = 0
READ = 1
CFG_RESET = 2
CFG_RELEASE = 3

# SIMULATION TIMES IN PS
CLK_PERIOD = 1070
CLK_FIRST_RISE = 535
CFG_PERIOD = 4000
CFG_FIRST_RISE = 1503

# SPACING OF TRANSFERS IN CFG CYCLES
PLAIN_SPACING = 3
HANDSHAKE_SPACING = 10


def clk_rise(n):
    return CLK_FIRST_RISE + n * CLK_PERIOD


def cfg_rise(k):
    return CFG_FIRST_RISE + k * CFG_PERIOD


def first_clk_rise_after(time):
    return (time - CLK_FIRST_RISE) // CLK_PERIOD + 1


def first_cfg_rise_after(time):
    return (time - CFG_FIRST_RISE) // CFG_PERIOD + 1


def load_edge(start):
    """Core edge L of a request that rises at cfg_clk rise `start`."""
    return first_clk_rise_after(cfg_rise(start)) + 2


# CORE RESET SEEN FROM THE CONFIGURATION SIDE
def rst_n_at(rst_n, time):
    line = min(int(time // CLK_PERIOD), len(rst_n) - 1)
    return int(rst_n[line])


def core_live(rst_n, rise):
    """The configuration side's two-flop copy of rst_n as the logic sees it at cfg_clk rise `rise`."""
    return rise >= 2 and rst_n_at(rst_n, cfg_rise(rise - 2)) == 1


def release_f3(rst_n, time):
    """F3 of the first rst_n release after `time`."""
    line = max(int(time // CLK_PERIOD), 0)
    high = next(n for n in range(line, len(rst_n)) if rst_n[n])
    return first_cfg_rise_after(high * CLK_PERIOD) + 2


def request_edge(start, rst_n=None):
    """cfg_clk rise T at which the request of a commit or snapshot taken at `start` rises for good.

    A transfer taken while the configuration side sees the core in reset waits for F3 after the
    release. So does one whose L falls on or after the first core edge that the reset holds
    (the fifth from the fall), because the core never loads it. A load just before that edge
    has no fixed outcome, and the cases stay clear of it.
    """
    if rst_n is None:
        return start
    if not core_live(rst_n, start):
        return request_edge(release_f3(rst_n, cfg_rise(start - 2)), rst_n)
    edge = load_edge(start)
    first = int(cfg_rise(start - 2) // CLK_PERIOD) + 1
    for line in range(first, min(edge + 41, len(rst_n))):
        if rst_n[line] == 0:
            assert edge >= line + 4, f"request at cfg cycle {start} meets the core reset from line {line}"
            return request_edge(release_f3(rst_n, line * CLK_PERIOD), rst_n)
    return start


@dataclass(frozen=True)
class Config:
    freeze: int = 0
    reload: int = 0
    lane_mask: int = 0x1111
    phase_mask: int = (1 << TEST_PHASES) - 1
    mu_a: int = 3
    mu_b: int = 3
    kp: int = 7
    ki: int = 15
    phase_init: int = 0
    freq_init: int = 0
    a_init: tuple = (1024, 0)
    b_init: tuple = (0, 0)

    @classmethod
    def from_shadows(cls, shadows):
        gain = shadows[GAIN]
        a = shadows[A_INIT]
        b = shadows[B_INIT]
        return cls(
            freeze=shadows[CTRL] & 1,
            reload=(shadows[CTRL] >> 1) & 1,
            lane_mask=shadows[LANE_MASK],
            phase_mask=shadows[PHASE_MASK],
            mu_a=gain & 31,
            mu_b=(gain >> 8) & 31,
            kp=(gain >> 16) & 31,
            ki=(gain >> 24) & 31,
            phase_init=shadows[PHASE_INIT],
            freq_init=signed(shadows[FREQ_INIT], 24),
            a_init=(signed(a, 12), signed(a >> 16, 12)),
            b_init=(signed(b, 12), signed(b >> 16, 12)),
        )


@dataclass
class Transfer:
    start: int
    kind: int
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    expect: int = 0


@dataclass
class Block:
    valid: bool
    capture: int
    x: np.ndarray = None
    kreg: list = None
    cos: int = 0
    sin: int = 0
    quadrant: int = 0
    phase: int = 0
    grad_en: np.ndarray = None
    dist: np.ndarray = None
    dist_valid: np.ndarray = None
    cand: np.ndarray = None


@dataclass
class Snapshot:
    status: int = 0
    phase: int = 0
    quadrant: int = 0
    freq: int = 0
    ka: tuple = (0, 0)
    kb: tuple = (0, 0)
    steps: int = 0

    def read(self, address):
        if address == STATUS:
            return self.status
        if address == SNAP_PHASE:
            return self.phase | (self.quadrant << 16)
        if address == SNAP_FREQ:
            return self.freq & 0xFFFFFF
        if address == SNAP_A:
            return (self.ka[0] & 0xFFF) | ((self.ka[1] & 0xFFF) << 16)
        if address == SNAP_B:
            return (self.kb[0] & 0xFFF) | ((self.kb[1] & 0xFFF) << 16)
        if address == SNAP_QSTEPS:
            return self.steps & 0xFFFF
        return 0


# CONFIGURATION SIDE
def plan_transfers(transfers, rst_n=None):
    """Walks the cfg_clk side in order and returns the core events by load edge."""
    shadows = dict(SHADOW_DEFAULT)
    events = {}
    snapshot_reads = []
    previous = None
    ready = 0
    in_reset = True
    release = None
    for transfer in transfers:
        if previous is None:
            assert transfer.kind == CFG_RELEASE, "cfg_rst_n is low until the first release"
        else:
            assert transfer.start >= ready, f"transfer at {transfer.start} too close"
        if transfer.kind == CFG_RESET:
            shadows = dict(SHADOW_DEFAULT)
            in_reset = True
        elif transfer.kind == CFG_RELEASE:
            in_reset = False
            release = transfer.start
        else:
            assert not in_reset, f"transfer at {transfer.start} under cfg_rst_n"
            assert transfer.start >= release + 2, f"transfer at {transfer.start} before F3"
            address = transfer.address
            if transfer.kind == WRITE:
                if address in SHADOW_MASK:
                    shadows[address] = (transfer.data & SHADOW_MASK[address]) | SHADOW_FIXED.get(address, 0)
                elif address in (COMMIT, SNAPSHOT):
                    rise = request_edge(transfer.start, rst_n)
                    event = ("commit", Config.from_shadows(shadows)) if address == COMMIT else ("snapshot", None)
                    events.setdefault(load_edge(rise), []).append(event)
                transfer.expect = 0
                transfer.mask = 0
            else:
                if address == ID:
                    transfer.expect = ID_VALUE
                elif address in SHADOW_MASK:
                    transfer.expect = shadows[address]
                elif address in SNAPSHOT_REGISTERS:
                    snapshot_reads.append(transfer)
                else:
                    transfer.expect = 0
        if transfer.kind in (CFG_RESET, CFG_RELEASE):
            ready = transfer.start + 1
        elif transfer.kind == WRITE and transfer.address in (COMMIT, SNAPSHOT):
            ready = request_edge(transfer.start, rst_n) + HANDSHAKE_SPACING
        else:
            ready = transfer.start + PLAIN_SPACING
        previous = transfer
    return events, snapshot_reads


# CORE
class Core:
    def __init__(self, trace=False):
        self.trace = trace
        self.sync = [0, 0, 0, 0]
        self.edge_count = 0
        self.soft_data = np.zeros((TILES, 4), dtype=np.int64)
        self.snapshots = [(-1, Snapshot())]
        self.traces = []
        self.block_log = {}
        self.winners = {}
        self.apply_reset(-1)

    # RESET
    def apply_reset(self, edge):
        self.state = [1 << 18, 0, 0, 0]
        self.freq = 0
        self.phase = 0
        self.squares = 1 << 20
        self.kreg = [1024, 0, 0, 0]
        self.corr = [0, 0, 0, 0]
        self.quadrant = 0
        self.cos, self.sin = 1024, arith.SINE_TABLE[0]
        self.set_phase = 0
        self.steps = 0
        self.config = Config()
        self.ctl = (self.config.lane_mask, self.config.phase_mask)
        self.defaults = 1
        self.reload_at = None
        self.bank_valid = False
        self.bank_data = None
        self.blocks = {}
        self.results = {}
        self.winners = {}
        self.held = None
        self.last_quadrant = 0
        self.soft_valid = 0
        self.soft_qjump = 0
        self.last_reset = edge
        self.cand_reg = np.zeros((TILES, TEST_PHASES, 4), dtype=np.int64)
        if edge >= 0 and self.snapshots[-1][1] != Snapshot():
            self.snapshots.append((edge, Snapshot()))

    # ONE CLK EDGE
    def step(self, edge, rst_n, eq_valid, eq_data, events=()):
        in_reset = self.sync[3] == 0
        self.sync = [rst_n, self.sync[0], self.sync[1], self.sync[2]]
        if in_reset:
            for kind, _ in events:
                raise AssertionError(f"{kind} at edge {edge} meets the core reset")
            self.apply_reset(edge)
            self.record(edge, False)
            return self.outputs(edge)

        # loop state
        result = self.results.pop(edge - 18, None)
        state, freq, phase = self.loop_update(edge, result)

        # normalization pipeline
        kreg = [arith.coefficient(v) for v in self.state]
        squares = sum(v * v for v in kreg)
        error = arith.norm_error(self.squares)
        corr = [arith.correction(error, v) for v in self.kreg]

        # sine stage
        set_phase = self.advanced(self.phase)
        quadrant, angle, stepped = arith.frame_step(set_phase, self.quadrant)
        cos, sin = arith.sincos(angle)
        steps = (self.steps + stepped) & 0xFFFF

        # register transfers
        config = self.config
        defaults = self.defaults
        for kind, committed in events:
            if kind == "snapshot":
                self.snapshots.append((edge, Snapshot(
                    status=self.defaults, phase=self.phase, quadrant=self.quadrant,
                    freq=self.freq, ka=tuple(self.kreg[0:2]), kb=tuple(self.kreg[2:4]),
                    steps=self.steps)))
            else:
                config = committed
                defaults = 0
                if committed.reload:
                    self.reload_at = edge + 1

        # tiles
        block = Block(valid=self.bank_valid, capture=edge - 1)
        if block.valid:
            self.front_end(block, self.bank_data)
        self.blocks[edge] = block
        previous = self.blocks.pop(edge - 1, None)
        if previous is not None:
            self.back_end(edge - 1, previous, block)
        self.north_bank(edge)

        # commit the edge
        self.ctl = (self.config.lane_mask, self.config.phase_mask)
        self.state, self.freq, self.phase = state, freq, phase
        self.kreg, self.squares, self.corr = kreg, squares, corr
        self.set_phase = set_phase
        self.quadrant, self.cos, self.sin, self.steps = quadrant, cos, sin, steps
        self.config, self.defaults = config, defaults
        self.bank_valid = bool(eq_valid)
        self.bank_data = eq_data
        self.record(edge, result is not None and result[1])
        return self.outputs(edge)

    def record(self, edge, updated):
        if self.trace:
            self.traces.append(dict(edge=edge, state=tuple(self.state), freq=self.freq, phase=self.phase,
                                    kreg=tuple(self.kreg), cos=self.cos, sin=self.sin, quadrant=self.quadrant,
                                    steps=self.steps, updated=updated))

    def advanced(self, phase):
        """P with the advance that P takes at this edge: rnd(F, 8) for a valid block in the south bank, none under FREEZE."""
        if self.bank_valid and not self.config.freeze:
            return arith.phase_advance(phase, self.freq)
        return phase

    def loop_update(self, edge, result):
        config = self.config
        if self.reload_at == edge:
            self.reload_at = None
            a_re, a_im = config.a_init
            b_re, b_im = config.b_init
            state = [a_re * 256, a_im * 256, b_re * 256, b_im * 256]
            return state, config.freq_init, config.phase_init
        phase = self.advanced(self.phase)
        if result is None or not result[1] or config.freeze:
            return list(self.state), self.freq, phase
        sums = result[0]
        shifts = (config.mu_a, config.mu_a, config.mu_b, config.mu_b)
        state = [arith.matrix_update(self.state[i], sums[i], shifts[i], self.corr[i]) for i in range(4)]
        g_phase = sums[4]
        freq = arith.frequency_update(self.freq, g_phase, config.ki)
        phase = arith.phase_update(phase, g_phase, config.kp)
        return state, freq, phase

    # TILE FRONT END
    def front_end(self, block, data):
        lane_mask, phase_mask = self.ctl
        block.x = data
        block.kreg = self.kreg
        block.cos, block.sin = self.cos, self.sin
        block.quadrant = self.quadrant
        block.phase = self.set_phase
        block.grad_en = ((lane_mask >> np.arange(TILES)) & 1).astype(bool)
        enable = ((phase_mask >> np.arange(TEST_PHASES)) & 1).astype(bool)
        y = arith.mix_array(data, self.kreg)
        r = arith.rotate_array(y, self.cos, self.sin)
        cand = arith.candidates_array(r)
        self.cand_reg[:, enable, :] = cand[:, enable, :]
        block.cand = self.cand_reg.copy()
        block.dist = arith.distance_array(block.cand)
        block.dist_valid = np.broadcast_to(enable, (TILES, TEST_PHASES)).copy()

    # TILE BACK END
    def back_end(self, index, block, following):
        if not block.valid or block.capture <= self.last_reset:
            return
        dist = np.zeros((TILES + 4, TEST_PHASES), dtype=np.int64)
        valid = np.zeros((TILES + 4, TEST_PHASES), dtype=bool)
        dist[2:18] = block.dist
        valid[2:18] = block.dist_valid
        if self.held is not None:
            held_dist, held_valid, held_phase = self.held
            delta = arith.wrap_shift(block.phase, held_phase)
            dist[0:2], valid[0:2] = arith.shift_vector(held_dist, held_valid, delta)
        if following.valid:
            delta = arith.wrap_shift(block.phase, following.phase)
            dist[18:20], valid[18:20] = arith.shift_vector(following.dist[0:2], following.dist_valid[0:2], delta)
        self.held = (block.dist[14:16], block.dist_valid[14:16], block.phase)

        # terms prev2 to next2, shape (5, TILES, N)
        term_dist = np.stack([dist[i:i + TILES] for i in range(5)])
        term_valid = np.stack([valid[i:i + TILES] for i in range(5)])
        own = term_valid[2]

        # eligible phases over the present terms
        present = term_valid.any(axis=2)
        eligible = np.logical_and.reduce(term_valid | ~present[..., None])
        fallback = ~eligible.any(axis=1)

        # A wrapped term taken with another mask or shift can leave no phase
        # in common. The tile then keeps only the terms that match its own.
        matching = (term_valid == own).all(axis=2)
        used = np.where(fallback, matching, present)
        eligible = np.where(fallback[:, None], own, eligible)

        sums = (term_dist * used[..., None]).sum(axis=0)
        key = np.where(eligible, sums * 16 + arith.PREFERENCE, 1 << 30)
        winner = np.argmin(key, axis=1)
        found = eligible.any(axis=1)
        winner = np.where(found, winner, CENTER)
        z = block.cand[np.arange(TILES), winner]
        soft = arith.soft_array(z)
        grads = arith.gradients_array(block.x, z, winner, block.cos, block.sin)
        grad_valid = found & block.grad_en
        reduced = tuple(int(v) for v in grads[grad_valid].sum(axis=0)) if grad_valid.any() else (0,) * 5
        self.results[index] = (reduced, bool(grad_valid.any()))
        self.winners[index] = (winner, found, soft, block.quadrant)
        if self.trace:
            self.block_log[index] = dict(winner=winner, found=found, eligible=eligible, grad_valid=grad_valid,
                                         x=block.x, kreg=tuple(block.kreg), cos=block.cos, sin=block.sin,
                                         grad_en=block.grad_en, enable=block.dist_valid[0],
                                         term_dist=term_dist, term_valid=term_valid, fallback=fallback)

    # NORTH BANK
    def north_bank(self, edge):
        out = self.winners.pop(edge - 14, None)
        self.soft_valid = 0
        self.soft_qjump = 0
        if out is None:
            return
        winner, found, soft, quadrant = out
        self.soft_valid = 1
        self.soft_qjump = int(quadrant != self.last_quadrant)
        self.last_quadrant = quadrant
        self.soft_data = arith.turn_back(soft, quadrant)

    def outputs(self, edge):
        self.edge_count = edge + 1
        return self.soft_valid, self.soft_qjump, self.soft_data

    def snapshot_at(self, time):
        value = self.snapshots[0][1]
        for edge, snapshot in self.snapshots:
            if clk_rise(edge) < time:
                value = snapshot
        return value


# WHOLE CASE
@dataclass
class CaseResult:
    soft_valid: np.ndarray
    soft_qjump: np.ndarray
    soft_data: np.ndarray
    check_control: np.ndarray
    check_data: np.ndarray
    core: Core = None
    traces: list = field(default_factory=list)


def run_case(rst_n, eq_valid, eq_data, transfers, trace=False, core=None, hook=None):
    """Runs one case: rst_n and eq_valid per core cycle, eq_data (cycles, 16, 4)."""
    cycles = len(rst_n)
    events, snapshot_reads = plan_transfers(transfers, rst_n)
    check_reset_windows(rst_n, events, snapshot_reads)
    core = core or Core(trace=trace)
    soft_valid = np.zeros(cycles, dtype=np.int64)
    soft_qjump = np.zeros(cycles, dtype=np.int64)
    soft_data = np.zeros((cycles, TILES, 4), dtype=np.int64)
    for n in range(cycles):
        if hook is not None:
            hook(core, n)
        valid, qjump, data = core.step(n, int(rst_n[n]), int(eq_valid[n]), eq_data[n], events.get(n, ()))
        soft_valid[n], soft_qjump[n] = valid, qjump
        soft_data[n] = data
    for transfer in snapshot_reads:
        transfer.expect = core.snapshot_at(cfg_rise(transfer.start)).read(transfer.address)
    check_control, check_data = check_flags(rst_n, soft_valid)
    return CaseResult(soft_valid, soft_qjump, soft_data, check_control, check_data, core, core.traces)


def check_flags(rst_n, soft_valid):
    """The outputs are not compared while a falling rst_n is still on its way to the core registers."""
    cycles = len(rst_n)
    check_control = np.ones(cycles, dtype=np.int64)
    check_data = np.zeros(cycles, dtype=np.int64)
    previous = 0
    armed = False
    for n in range(cycles):
        if rst_n[n] == 0 and (n == 0 or previous == 1):
            check_control[n:n + 4] = 0
        if rst_n[n] == 0:
            armed = False
        if soft_valid[n] and check_control[n]:
            armed = True
        check_data[n] = int(armed)
        previous = rst_n[n]
    return check_control, check_data


def check_reset_windows(rst_n, events, snapshot_reads):
    """Loads finish clear of core resets, and snapshot reads stay clear of the readable snapshot's clear."""
    low = np.flatnonzero(np.asarray(rst_n) == 0)
    for edge in events:
        near = low[(low >= edge - 8) & (low <= edge + 40)]
        assert near.size == 0, f"commit or snapshot at edge {edge} near a core reset"
    for transfer in snapshot_reads:
        edge = first_clk_rise_after(cfg_rise(transfer.start))
        near = low[(low >= edge - 10) & (low <= edge + 10)]
        assert near.size == 0, f"snapshot read at cfg cycle {transfer.start} near a core reset"
