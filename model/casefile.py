from pathlib import Path

import numpy as np

import longan
from longan import COMMIT, SNAPSHOT, Transfer

SPACING = {"plain": 4, "handshake": 20}


class Case:
    """Stimulus, register script and expected outputs of one bench run."""

    def __init__(self, name, cycles, seed, reset_cycles=10):
        self.name = name
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.rst_n = np.ones(cycles, dtype=np.int64)
        self.valid = np.zeros(cycles, dtype=np.int64)
        self.data = np.zeros((cycles, longan.TILES, 4), dtype=np.int64)
        self.transfers = [Transfer(2, longan.CFG_RELEASE)]
        self.next_start = 4
        self.reset(0, reset_cycles)
        self.result = None
        self.checks = []                 # functions of the result that raise on a fault

    # CORE SIDE
    def reset(self, first, length):
        assert length >= 8
        self.rst_n[first:first + length] = 0

    def release_edge(self, first, length):
        """Stim line E5 of the first accepted transfer after a reset."""
        return first + length + 4

    def place(self, cycles, blocks):
        cycles = np.asarray(cycles)
        self.valid[cycles] = 1
        self.data[cycles] = blocks

    # CONFIGURATION SIDE
    @staticmethod
    def cfg_cycle(core_cycle):
        return (longan.clk_rise(core_cycle) - longan.CFG_FIRST_RISE) // longan.CFG_PERIOD + 1

    def at(self, core_cycle):
        self.next_start = max(self.next_start, self.cfg_cycle(core_cycle))
        return self

    def at_rise(self, rise):
        self.next_start = max(self.next_start, rise)
        return self

    def transfer(self, kind, address=0, data=0, mask=0xFFFFFFFF, gap=None):
        transfer = Transfer(self.next_start, kind, address, data, mask)
        self.transfers.append(transfer)
        handshake = kind == longan.WRITE and address in (COMMIT, SNAPSHOT)
        if handshake:
            self.next_start = self.request_edge(transfer.start)
        self.next_start += gap if gap is not None else SPACING["handshake" if handshake else "plain"]
        return transfer

    def request_edge(self, start):
        """Edge T of a commit or snapshot taken at `start`, later than `start` when a core reset holds it."""
        return longan.request_edge(start, self.rst_n)

    def write(self, address, data, gap=None):
        return self.transfer(longan.WRITE, address, data, gap=gap)

    def read(self, address, mask=0xFFFFFFFF):
        return self.transfer(longan.READ, address, mask=mask)

    def commit(self, gap=None):
        transfer = self.write(COMMIT, 0, gap=gap)
        return longan.load_edge(self.request_edge(transfer.start))

    def snapshot(self):
        transfer = self.write(SNAPSHOT, 0)
        return longan.load_edge(self.request_edge(transfer.start))

    def read_snapshot(self, addresses=longan.SNAPSHOT_REGISTERS):
        self.snapshot()
        for address in addresses:
            self.read(address)

    def cfg_reset(self, length=4):
        self.transfer(longan.CFG_RESET, gap=length)
        self.transfer(longan.CFG_RELEASE, gap=2)

    # MODEL
    def run(self, trace=False, hook=None):
        self.transfers.sort(key=lambda t: t.start)
        last = longan.cfg_rise(self.transfers[-1].start + SPACING["plain"])
        assert last < longan.clk_rise(self.cycles - 1), f"{self.name}: register script runs past the end"
        self.result = longan.run_case(self.rst_n, self.valid, self.data, self.transfers, trace=trace, hook=hook)
        for check in self.checks:
            check(self.result)
        return self.result

    # FILES
    def write_files(self, root):
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        result = self.result
        (folder / "len.hex").write_text(f"{self.cycles:08x}\n{len(self.transfers):08x}\n")
        (folder / "stim.hex").write_text("".join(stim_line(self.rst_n[n], self.valid[n], self.data[n])
                                                 for n in range(self.cycles)))
        (folder / "expect.hex").write_text("".join(
            expect_line(result.check_data[n], result.check_control[n], result.soft_qjump[n],
                        result.soft_valid[n], result.soft_data[n])
            for n in range(self.cycles)))
        (folder / "cfg.hex").write_text("".join(cfg_line(t) for t in self.transfers))


def stim_line(rst_n, valid, data):
    octets = (np.asarray(data, dtype=np.int64) & 0xFF).reshape(-1)
    return f"{int(rst_n) * 2 + int(valid):x}" + bytes(octets[::-1].astype(np.uint8)).hex() + "\n"


def expect_line(check_data, check_control, qjump, valid, soft):
    value = 0
    for field in (np.asarray(soft, dtype=np.int64) & 0x3F).reshape(-1)[::-1]:
        value = (value << 6) | int(field)
    flags = int(check_data) << 3 | int(check_control) << 2 | int(qjump) << 1 | int(valid)
    value |= flags << 384
    return f"{value:098x}\n"


def cfg_line(transfer):
    return (f"{transfer.start:08x}{transfer.kind:02x}{transfer.address:04x}{transfer.data & 0xFFFFFFFF:08x}"
            f"{transfer.expect & 0xFFFFFFFF:08x}{transfer.mask & 0xFFFFFFFF:08x}\n")
