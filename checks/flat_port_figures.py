#!/usr/bin/env python3
"""The block's port figures from the flat timing check's worst port paths.

Reads port_paths.txt of the flat check's func_slow and func_fast runs and
gives, from the edge at the clock pin, the figures that the block's Liberty
views state: for an input bus the delay from the pin to the register plus
the register's setup or hold time against its clock arrival, and for an
output bus the arrival at the pin with the timing derate divided out, since
the views' output arcs carry none. Fails on a missing file, a missing bus
or side, or a path it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

DERATE = {"max": 1.05, "min": 0.95}
FIGURES = (  # bus, direction, side, corner, label
    ("eq", "input", "max", "slow", "eq_ setup time"),
    ("reg", "input", "max", "slow", "reg_ setup time"),
    ("soft", "output", "max", "slow", "soft_ clock-to-output, latest"),
    ("reg", "output", "max", "slow", "reg_ clock-to-output, latest"),
    ("eq", "input", "min", "fast", "eq_ hold time"),
    ("reg", "input", "min", "fast", "reg_ hold time"),
    ("soft", "output", "min", "fast", "soft_ clock-to-output, earliest"),
    ("reg", "output", "min", "fast", "reg_ clock-to-output, earliest"),
)
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time$")


def paths(text):
    """Each path of a report as (start, end, side, lines)."""
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        start = re.search(r"^Startpoint: (\S+)( \(input port)?", block, re.M)
        end = re.search(r"^Endpoint: (\S+)( \(output port)?", block, re.M)
        side = re.search(r"^Path Type: (max|min)$", block, re.M)
        if not (start and end and side):
            raise ValueError(f"a path without start, end or type: {block[:80]!r}")
        yield start, end, side.group(1), block.splitlines()


def figure(lines, direction):
    arrival = None
    launch = None
    network = []
    check = None
    for line in lines:
        match = ARRIVAL.match(line)
        if match:
            # the first is the path's; the summary repeats it negated
            arrival = float(match.group(1)) if arrival is None else arrival
            continue
        match = LINE.match(line)
        if not match:
            continue
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3).strip()
        text = re.sub(r"^[v^] ", "", text)
        if text.startswith("input external delay"):
            launch = time
        elif text == "clock network delay (propagated)":
            network.append(delay)
        elif text in ("library setup time", "library hold time"):
            check = (text.split()[1], delay)
    if arrival is None:
        raise ValueError("a path without a data arrival time")
    if direction == "output":
        return arrival
    if launch is None or check is None or len(network) != 2:
        raise ValueError("an input path without its input delay, its register's check or both clock arrivals")
    through = arrival - launch
    kind, value = check
    # The report subtracts the setup time from the required time and adds
    # the hold time to it.
    if kind == "setup":
        return through - value - network[1]
    return network[1] + value - through


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="the flat check's folder, with func_slow and func_fast")
    arguments = parser.parse_args()

    rows = []
    for bus, direction, side, corner, label in FIGURES:
        text = (Path(arguments.flat) / f"func_{corner}" / "port_paths.txt").read_text()
        found = []
        for start, end, path_side, lines in paths(text):
            port = start.group(1) if direction == "input" else end.group(1)
            is_port = start.group(2) if direction == "input" else end.group(2)
            if path_side == side and is_port and port.split("_")[0] == bus:
                found.append(figure(lines, direction))
        if len(found) != 1:
            raise ValueError(f"{label} at {corner}: {len(found)} paths in the report, want 1")
        value = found[0] / DERATE[side] if direction == "output" else found[0]
        rows.append((label, "SS" if corner == "slow" else "FF", value))
    for label, corner, value in rows:
        print(f"{label:34s} {corner}  {value:7.1f} ps")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"flat_port_figures: {error}", file=sys.stderr)
        sys.exit(1)
