#!/usr/bin/env python3
"""Merge the kit's cell layouts into a routed DEF and write the GDS.

Usage: gds.py PLATFORM_DIR DESIGN.def OUT.gds [BLOCK.lef BLOCK.gds ...]
"""

import glob
import os
import re
import sys

import klayout.db as kdb

ROUTE_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "ROUTED", "FIXED", "COVER", "SHAPE"}


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def signal_via_count(def_path):
    """Vias placed on the routed signal nets, as the DEF lists them."""
    with open(def_path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"no NETS section in {def_path}")
    names = re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", text[start.end():end.start()])
    return sum(1 for name in names if name not in ROUTE_KEYWORDS)


def main(argv):
    if len(argv) < 4 or len(argv) % 2:
        fail("usage: gds.py PLATFORM_DIR DESIGN.def OUT.gds [BLOCK.lef BLOCK.gds ...]")
    platform, def_path, out_path = (os.path.abspath(path) for path in argv[1:4])
    blocks = [os.path.abspath(path) for path in argv[4:]]
    for path in blocks:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # TECHNOLOGY
    # LEF paths are given whole, because the layer map file counts them from
    # the DEF's folder and a DEF read from elsewhere would lose its vias.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_lefs = [lef for lef in cell_lefs if "_SRAM_" not in lef]
    lefdef.lef_files = [tech_lef] + cell_lefs
    lefdef.read_lef_with_def = False

    # CELL LAYOUTS
    # Every instance takes its cell from the kit's GDS, never from its LEF
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    cell_gds = [gds for gds in cell_gds if "_SRAM_" not in gds]
    if len(cell_gds) != 3 or len(cell_lefs) != 3:
        fail(f"expected three threshold flavours, found {len(cell_lefs)} LEF and {len(cell_gds)} GDS files")
    # Hardened blocks bring their own abstract and layout
    lefdef.lef_files = lefdef.lef_files + blocks[0::2]
    lefdef.macro_layout_files = cell_gds + blocks[1::2]
    lefdef.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CHECKS
    missing = sorted(
        cell.name for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_proxy()
    )
    if missing:
        fail(f"{len(missing)} cells have no layout, first {missing[:5]}")
    # A via that the reader cannot resolve is dropped with a warning only
    expected = signal_via_count(def_path)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name.startswith(lefdef.via_cellname_prefix))
    if placed < expected:
        fail(f"{expected - placed} of {expected} signal vias were lost in the merge")

    layout.write(out_path)
    print(f"gds: wrote {out_path}, top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main(sys.argv)
