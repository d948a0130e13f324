#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import liberty
import netlist
import result


def flavour(library, cell):
    match = re.search(r"_(SLVT|LVT|RVT|SRAM)_", os.path.basename(library.source(cell)))
    if not match:
        raise liberty.LibertyError(f"no threshold in the name of {library.source(cell)}")
    return match.group(1)


def count(module, library):
    """Cells of a module by threshold. Fill and tap cells have no Liberty and are left out."""
    counts = collections.Counter()
    for instance in module.instances:
        if instance.cell in library:
            counts[flavour(library, instance.cell)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--block-netlist", help="a hardened block's own netlist, counted once per instance")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    library = liberty.Library(arguments.lib)
    modules = netlist.read([arguments.netlist])
    if arguments.top not in modules:
        raise netlist.NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    own = count(top, library)
    total = sum(own.values())
    if total == 0:
        raise netlist.NetlistError(f"{arguments.top} has no cell with Liberty")

    # OWN CELLS
    slvt_pct = 100.0 * own["SLVT"] / total
    figures = [("slvt_pct", round(slvt_pct, 2), "%", f"<= {arguments.max_pct}", slvt_pct <= arguments.max_pct)]
    notes = [f"{total} cells: " + ", ".join(f"{name} {own[name]}" for name in sorted(own))]

    # WITH EVERY BLOCK INSTANCE
    if arguments.block_netlist:
        blocks = netlist.read([arguments.block_netlist])
        for name, block in blocks.items():
            copies = sum(1 for instance in top.instances if instance.cell == name)
            if copies == 0:
                continue
            inner = count(block, library)
            for key, value in inner.items():
                own[key] += copies * value
            notes.append(f"{copies} instances of {name} with {sum(inner.values())} cells each")
        whole = sum(own.values())
        whole_pct = 100.0 * own["SLVT"] / whole
        figures.append(("slvt_pct_all_levels", round(whole_pct, 2), "%", f"<= {arguments.max_pct}",
                        whole_pct <= arguments.max_pct))

    block_names = set(netlist.read([arguments.block_netlist])) if arguments.block_netlist else set()
    unknown = sorted({i.cell for i in top.instances
                      if i.cell not in library and i.cell not in block_names and i.pins})
    if unknown:
        raise netlist.NetlistError(f"connected cells without Liberty: {unknown[:5]}")
    result.finish(arguments.out, f"threshold_share_{arguments.top}", figures, True, notes, dict(own))


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    result.run(main, lambda: out, "threshold_share")
