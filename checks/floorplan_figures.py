#!/usr/bin/env python3

import argparse
import re
import sys

import result


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Macro sizes and classes, and site sizes, in microns."""
    macros, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            kind_class = re.search(r"\bCLASS\s+([^;]+);", body)
            entry = (float(size.group(1)), float(size.group(2)), kind_class.group(1).split() if kind_class else [])
            (macros if kind == "MACRO" else sites)[name] = entry
    if not macros:
        raise LayoutError(f"no macro in {paths}")
    return macros, sites


def read_def(path):
    """Units, rows and placed components of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = [(site, int(count), int(step) / scale) for site, count, step in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                       text, re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise LayoutError(f"{path}: cannot read component '{entry.strip()[:60]}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return rows, components


def utilization(arguments):
    macros, sites = read_lef(arguments.lef)
    rows, components = read_def(arguments.def_file)
    if not rows:
        raise LayoutError(f"{arguments.def_file}: no ROW")
    core = 0.0
    for site, count, step in rows:
        if site not in sites:
            raise LayoutError(f"site {site} is in no LEF given")
        core += count * step * sites[site][1]
    used = 0.0
    counted = 0
    for name, cell, location in components:
        if cell not in macros:
            raise LayoutError(f"cell {cell} of {name} is in no LEF given")
        if location is None:
            raise LayoutError(f"{name} is not placed")
        width, height, kind = macros[cell]
        if kind[:2] == ["CORE", "SPACER"]:
            continue
        used += width * height
        counted += 1
    pct = 100.0 * used / core
    figures = [("utilization_pct", round(pct, 2), "%", f"<= {arguments.max_pct}", pct <= arguments.max_pct)]
    notes = [f"{counted} cells and taps, {used:.1f} um2 over a core of {core:.1f} um2"]
    result.finish(arguments.out, arguments.name, figures, True, notes)


def channels(arguments):
    macros, _ = read_lef(arguments.lef)
    _, components = read_def(arguments.def_file)
    if arguments.cell not in macros:
        raise LayoutError(f"{arguments.cell} is in no LEF given")
    width, height, _ = macros[arguments.cell]
    boxes = {}
    for name, cell, location in components:
        if cell != arguments.cell:
            continue
        if location is None:
            raise LayoutError(f"{name} is not placed")
        x, y, orientation = location
        size = (height, width) if orientation.lstrip("F") in ("E", "W") else (width, height)
        boxes[name] = (x, y, x + size[0], y + size[1])
    if len(boxes) != arguments.count:
        raise LayoutError(f"{len(boxes)} instances of {arguments.cell}, {arguments.count} expected")

    # A neighbour faces a tile across one channel and shares most of its side
    gaps = []
    for name, box in boxes.items():
        for axis in (0, 1):
            other = 1 - axis
            facing = []
            for neighbour, candidate in boxes.items():
                if neighbour == name or candidate[axis] < box[axis + 2] - 1e-6:
                    continue
                shared = min(box[other + 2], candidate[other + 2]) - max(box[other], candidate[other])
                if shared > 0.5 * (box[other + 2] - box[other]):
                    facing.append((candidate[axis] - box[axis + 2], neighbour))
            if facing:
                gap, neighbour = min(facing)
                gaps.append((round(gap, 3), name, neighbour, "x" if axis == 0 else "y"))
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    if not gaps:
        raise LayoutError("no two tiles face each other")
    widest = max(gaps)
    figures = [("channel_max_um", widest[0], "um", f"<= {arguments.max_um}", widest[0] <= arguments.max_um),
               ("tile_overlaps", len(overlaps), "", "0", not overlaps)]
    notes = [f"{len(gaps)} channels between {len(boxes)} tiles, {min(gaps)[0]} to {widest[0]} um",
             f"widest between {widest[1]} and {widest[2]} along {widest[3]}"]
    result.finish(arguments.out, "channels_top", figures, True, notes, {"channels": gaps})


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    use = commands.add_parser("utilization")
    use.add_argument("--max-pct", type=float, required=True)
    use.add_argument("--name", required=True)
    gap = commands.add_parser("channels")
    gap.add_argument("--cell", required=True)
    gap.add_argument("--count", type=int, required=True)
    gap.add_argument("--max-um", type=float, required=True)
    for command in (use, gap):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "utilization":
        utilization(arguments)
    else:
        channels(arguments)


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    result.run(main, lambda: out, "floorplan_figures")
