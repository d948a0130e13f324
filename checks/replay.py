import os
import shlex
import subprocess

import netlist

PERIOD_PS = 1070
SETTLE = 32                                   # cycles after reset that the replay leaves uncompared


class ReplayError(Exception):
    pass


class Record:
    """The ports of one tile in one bench run, a row for every cycle."""

    def __init__(self, folder, tile):
        self.prefix = os.path.join(folder, f"tile_{tile}")
        self.fields = []
        with open(os.path.join(folder, "ports.txt")) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3 or words[0] not in ("in", "out"):
                    raise ReplayError(f"{folder}/ports.txt: cannot read '{line.strip()}'")
                self.fields.append((words[0], words[1], int(words[2])))
        self.input_bits = sum(width for side, _, width in self.fields if side == "in")
        with open(self.prefix + "_in.hex") as handle:
            self.rows = [line.strip() for line in handle if line.strip()]
        with open(self.prefix + "_out.hex") as handle:
            outputs = sum(1 for line in handle if line.strip())
        if not self.rows or outputs != len(self.rows):
            raise ReplayError(f"{self.prefix}: {len(self.rows)} input rows and {outputs} output rows")

    def field(self, row, name):
        """One input field of a row as a bit string, most significant first; x for unknown bits."""
        digits = self.rows[row]
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else format(int(digit, 16), "04b")
                       for digit in digits)
        bits = bits[len(bits) - self.input_bits:]
        position = 0
        for side, field, width in self.fields:
            if side != "in":
                continue
            if field == name:
                return bits[position:position + width]
            position += width
        raise ReplayError(f"no input field {name}")

    def release(self):
        """The first row after the last stretch of reset that the row before holds."""
        released = None
        for row in range(1, len(self.rows)):
            if self.field(row - 1, "rst_n") == "0" and self.field(row, "rst_n") == "1":
                released = row
        if released is None:
            raise ReplayError(f"{self.prefix}: the tile's reset is never released")
        return released

    def check_ports(self, module):
        """The netlist must have every recorded port at the recorded width."""
        for side, name, width in self.fields:
            port = module.ports.get(name)
            if port is None:
                raise ReplayError(f"the netlist has no port {name}")
            found = 1 if port[1] is None else abs(port[1] - port[2]) + 1
            direction = "input" if side == "in" else "output"
            if found != width or port[0] != direction:
                raise ReplayError(f"port {name} is {port[0]} [{found}] in the netlist, {direction} [{width}] in the RTL")


def replay(command, files, record, first, last, activity, log):
    """Run one replay with activity counted from row first to row last, and check its outputs."""
    if not 0 <= first <= last < len(record.rows):
        raise ReplayError(f"window {first} to {last} is outside the {len(record.rows)} recorded rows")
    # Row n is applied at the (n + 1)th falling edge, so its cycle starts there
    values = {"files": files, "record": record.prefix, "cycles": len(record.rows), "last": last,
              "from_ps": (first + 1) * PERIOD_PS, "activity": activity}
    words = [word.format(**values) for word in shlex.split(command)]
    with open(log, "w") as handle:
        status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("REPLAY ")]
    if status != 0 or "REPLAY PASS" not in verdicts or not os.path.exists(activity):
        raise ReplayError(f"replay of {record.prefix} failed (exit {status}): {verdicts[-2:] or lines[-3:]}")
    return verdicts


def file_list(path, package, models, netlist_path, bench):
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in (package, models, netlist_path, bench)) + "\n")
    return path


def tile_module(path, top):
    modules = netlist.read([path])
    if top not in modules:
        raise ReplayError(f"no module {top} in {path}")
    return modules[top]
