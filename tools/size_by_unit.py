"""Cells of each kept unit from a synthesis log's cell usage report."""
import re
import sys


def read_modules(path):
    modules = {}
    current = None
    with open(path) as log:
        for line in log:
            header = re.match(r"^=== (.+?) ===$", line.strip())
            if header:
                if header.group(1) == "design hierarchy":
                    current = None
                    continue
                current = modules.setdefault(header.group(1), {"cells": None, "parts": {}, "blocks": 0})
                continue
            if current is None:
                continue
            total = re.match(r"^\s*(\d+)\s+[\d.]+\s+cells$", line)
            if total:
                current["cells"] = int(total.group(1))
                continue
            part = re.match(r"^\s*(\d+)\s+-\s+(\S+)$", line)
            if part and part.group(2) not in ("ports", "submodules"):
                current["parts"][part.group(2)] = int(part.group(1))
            block = re.match(r"^\s*(\d+)\s+[\d.]+\s+(longan_tile)$", line)
            if block:
                current["blocks"] = int(block.group(1))
    return modules


def own_cells(modules, name):
    module = modules[name]
    if module["cells"] is None:
        sys.exit(f"size_by_unit: no cell total for {name}")
    return module["cells"] - module["blocks"]


def flatten(modules, name, count, totals):
    totals[name] = totals.get(name, 0) + count * own_cells(modules, name)
    for part, copies in modules[name]["parts"].items():
        if part not in modules:
            sys.exit(f"size_by_unit: no report for {part}")
        flatten(modules, part, count * copies, totals)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: size_by_unit.py SYNTH_LOG")
    modules = read_modules(sys.argv[1])
    if "longan" not in modules:
        sys.exit("size_by_unit: no report for longan")
    totals = {}
    flatten(modules, "longan", 1, totals)
    own = 0
    units = {}
    for name, cells in totals.items():
        unit = name.split("$")[0]
        units[unit] = units.get(unit, 0) + cells
    for name, cells in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{name:24s} {cells:8d}")
        own += cells
    print(f"{'own cells':24s} {own:8d}")


if __name__ == "__main__":
    main()
