#!/usr/bin/env python3
"""The reference of the top's port budgets: what the flow used against the flat check.

For each port bank and corner, the clock arrival that the budget counts
from, as the flow's ECO stage set it (flat reference, measured before the
ECO on the extracted wires) and as the own flat timing check found it on the
finished layout. Input setup counts from the late arrival and input hold
from the early one; output setup from the early one and output hold from
the late one. Figures only, no verdict; a missing or unparsed file stops it.
"""

import argparse
import re
import sys

USED = re.compile(r"^(slow|fast) flat (max|min) (\S+) early (\S+) late (\S+) ps ")
BANKS = (
    ("south", "eq_ inputs", "setup", "slow", "late"),
    ("south", "eq_ inputs", "hold", "fast", "early"),
    ("north", "soft_ outputs", "setup", "slow", "early"),
    ("north", "soft_ outputs", "hold", "fast", "late"),
)


def used(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = USED.match(line)
            if match:
                corner, _side, name, early, late = match.groups()
                found[corner] = (name, float(early), float(late))
    if set(found) != {"slow", "fast"}:
        sys.exit(f"port_reference_table: {path} lacks the flat reference of a corner")
    return found


def checked(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^reference (\S+)$", text, re.M)
    times = re.search(r"^reference_ps (\S+) (\S+)$", text, re.M)
    if not name or not times:
        sys.exit(f"port_reference_table: {path} is not a reference record")
    return name.group(1), float(times.group(1)), float(times.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--used", required=True, help="the ECO stage's port_windows file")
    parser.add_argument("--checked", action="append", required=True, help="CORNER=the flat check's reference.txt")
    arguments = parser.parse_args()
    flow = used(arguments.used)
    check = {}
    for item in arguments.checked:
        corner, _, path = item.partition("=")
        check[corner] = checked(path)
    print(f"{'bank':6} {'ports':14} {'check':6} {'corner':6} {'arrival':8} {'flow, ps':>9} {'flat check, ps':>15} {'diff':>6}")
    for bank, ports, kind, corner, side in BANKS:
        if corner not in check:
            sys.exit(f"port_reference_table: no flat check record for {corner}")
        index = 1 if side == "early" else 2
        a = flow[corner][index]
        b = check[corner][index]
        print(f"{bank:6} {ports:14} {kind:6} {corner:6} {side:8} {a:9.1f} {b:15.1f} {a - b:6.1f}")
    for corner in ("slow", "fast"):
        same = "same register" if flow[corner][0] == check[corner][0] else "another register"
        print(f"{corner}: flow {flow[corner][0]}; flat check {check[corner][0]} ({same})")


if __name__ == "__main__":
    main()
