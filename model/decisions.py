import numpy as np

LATENCY = 15                     # capture cycle to soft-symbol line
BLOCK_DECISIONS = 32             # 16 symbols on two polarizations


class DecisionError(Exception):
    pass


def sliced(result, cycles):
    """Sliced soft symbols of the blocks captured at `cycles` on the input levels, complex (blocks, 16, 2)."""
    lines = np.asarray(cycles) + LATENCY
    missing = lines[result.soft_valid[lines] == 0]
    if missing.size:
        raise DecisionError(f"no soft symbols on line {missing[0]}")
    soft = result.soft_data[lines]
    levels = np.where(soft >= 8, 48, np.where(soft >= 0, 16, np.where(soft >= -8, -16, -48)))
    return levels[..., 0::2] + 1j * levels[..., 1::2]


def sent_blocks(symbols):
    blocks = np.asarray(symbols).reshape(-1, 16, 4)
    return blocks[..., 0::2] + 1j * blocks[..., 1::2]


class Decisions:
    """Decisions against the sent symbols, block by block from the start of the locked stretch.

    The soft symbols are in the loop's frame, a whole number of quarter turns
    away from the sent one. The turn that fits the locked stretch best is kept
    for the whole stream, so a slip later on counts as wrong decisions.
    """

    def __init__(self, result, cycles, symbols, locked):
        first, last = locked
        cycles = np.asarray(cycles)
        sent = sent_blocks(symbols)
        keep = (cycles >= first) & (cycles + LATENCY < len(result.soft_valid))
        self.cycles = cycles[keep]
        self.locked = locked
        decided = sliced(result, self.cycles)
        sent = sent[keep]

        stretch = self.cycles < last
        hits = [np.count_nonzero(decided[stretch] * 1j ** k == sent[stretch]) for k in range(4)]
        self.turns = int(np.argmax(hits))
        self.wrong = np.count_nonzero(decided * 1j ** self.turns != sent, axis=(1, 2))

    def span(self, first=0, last=None):
        return (self.cycles >= first) & (self.cycles < (last if last is not None else np.inf))

    def count(self, first=0, last=None):
        """Wrong decisions and all decisions of the blocks captured in [first, last)."""
        span = self.span(first, last)
        return int(self.wrong[span].sum()), BLOCK_DECISIONS * int(span.sum())

    def following(self, cycle, blocks):
        """Wrong decisions of the first `blocks` blocks captured at or after `cycle`."""
        return int(self.wrong[self.span(cycle)][:blocks].sum())

    def require_right(self, name):
        first, last = self.locked
        wrong, total = self.count(first, last)
        if wrong:
            raise DecisionError(f"{name}: not locked, {wrong} of {total} decisions wrong from cycle {first} to {last}")
        wrong, total = self.count(last)
        if wrong:
            cycle = self.cycles[np.flatnonzero(self.wrong)[0]]
            raise DecisionError(f"{name}: {wrong} of {total} decisions wrong after cycle {last}, "
                                f"the first in the block captured at cycle {cycle}")
