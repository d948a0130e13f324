import re
import sys

# BUMP MAP
# Each bump stands on a crossing of its own net's M8 and M9 straps. VDD and
# VSS bumps each form a 43.2 um lattice, offset by (27, -16.2) um from each
# other, so that no two pads come closer than 22.9 um. A bump is fed at five
# points along its M9 strap, spread over its pad.
PITCH_STEPS = 4                      # bump pitch in strap pitches
PAD = 12.0                           # um
EDGE = 2.0                           # um from the pad to the die edge
FEEDS = (-5.0, -2.5, 0.0, 2.5, 5.0)  # um along the strap

# Strap index of the first bump column and row of each net
FIRST = {"VDD": (1, 2), "VSS": (4, 1)}

# pdngen lays the first net's strap at the offset and the second one a
# width and a gap later.
NET_ORDER = ("VSS", "VDD")


def settings(path):
    text = open(path).read()
    values = {}
    for name in ("die_width", "die_height", "core_margin"):
        found = re.search(r"^set %s\s+([0-9.]+)" % name, text, re.M)
        if not found:
            sys.exit("bumps: no %s in %s" % (name, path))
        values[name] = float(found.group(1))
    straps = re.search(r"^set straps \{(.*?)^\}", text, re.M | re.S)
    if not straps:
        sys.exit("bumps: no straps in %s" % path)
    for line in straps.group(1).strip().splitlines():
        layer, width, pitch, offset, gap = line.split()
        values[layer] = tuple(float(v) for v in (width, pitch, offset, gap))
    for layer in ("M8", "M9"):
        if layer not in values:
            sys.exit("bumps: no %s straps in %s" % (layer, path))
    if values["M8"] != values["M9"]:
        sys.exit("bumps: M8 and M9 straps differ, so their crossings do not form one lattice")
    return values


def centres(values, layer, net, extent):
    width, pitch, offset, gap = values[layer]
    first = values["core_margin"] + offset + NET_ORDER.index(net) * (width + gap)
    count = int((extent - first) / pitch) + 1
    return [round(first + k * pitch, 3) for k in range(count)]


def bumps(values, net):
    columns = centres(values, "M9", net, values["die_width"])
    rows = centres(values, "M8", net, values["die_height"])
    first_column, first_row = FIRST[net]
    inside = lambda v, extent: EDGE + PAD / 2 <= v <= extent - EDGE - PAD / 2
    xs = [x for x in columns[first_column::PITCH_STEPS] if inside(x, values["die_width"])]
    ys = [y for y in rows[first_row::PITCH_STEPS] if inside(y, values["die_height"])]
    return [(x, y) for x in xs for y in ys]


def main():
    values = settings(sys.argv[1] if len(sys.argv) > 1 else "flow/top.tcl")
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        sites = bumps(values, net)
        lines = []
        for x, y in sites:
            points = ", ".join('["M9", %.2f, %.2f]' % (x, y + feed) for feed in FEEDS)
            lines.append("    " + points)
        print(",\n".join(lines))
        print("]")


if __name__ == "__main__":
    main()
