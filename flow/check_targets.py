#!/usr/bin/env python3
"""Hold a placed design to the floorplan and scan targets of its settings.

Usage: check_targets.py FACTS.json SETTINGS.tcl

FACTS.json is written by flow/dump_targets.tcl from a placed database.
Exits 1 on any failed target and 2 on a missing or unreadable fact.
"""

import fnmatch
import json
import re
import subprocess
import sys

# Settings are Tcl. Each is printed as nested JSON lists, to the depth given.
SETTINGS = {
    "design": 0,
    "utilization_target": 0,
    "core_margin": 0,
    "macro_halo": 0,
    "pin_layer_vertical": 0,
    "pin_layer_horizontal": 0,
    "pin_edges": 2,
    "centre_width": 0,
    "min_routing_layer": 0,
    "max_routing_layer": 0,
    "supply_pin_layers": 1,
    "supply_layers": 1,
    "scan_chains": 2,
    "scan_length_tolerance": 0,
    "tile_ring": 2,
    "array_x": 0,
    "array_y": 0,
    "channel": 0,
    "regions": 2,
}

DUMP = r"""
proc text {value} { return "\"[string map {\\ \\\\ \" \\\"} $value]\"" }
proc nested {value depth} {
    if {$depth == 0} { return [text $value] }
    return "\[[join [lmap item $value { nested $item [expr {$depth - 1}] }] ,]\]"
}
source [lindex $argv 0]
set fields {}
foreach {name depth} [lrange $argv 1 end] {
    if {[info exists $name]} { lappend fields "[text $name]:[nested [set $name] $depth]" }
}
puts "\{[join $fields ,]\}"
"""


class MissingFact(Exception):
    pass


def read_settings(path):
    words = [word for name, depth in SETTINGS.items() for word in (name, str(depth))]
    result = subprocess.run(
        ["tclsh", "/dev/stdin", path, *words],
        input=DUMP, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise MissingFact(f"settings {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def need(table, key, where):
    if key not in table:
        raise MissingFact(f"{where}: no '{key}'")
    return table[key]


def pairs(nested):
    """A Tcl list of name and value pairs, read at depth 2."""
    return [(name[0], value) for name, value in zip(nested[0::2], nested[1::2])]


def bus_of(name):
    return re.sub(r"\[.*", "", name)


class Checker:
    def __init__(self, facts, settings):
        self.facts = facts
        self.settings = settings
        self.failures = []
        self.passes = 0

    def fact(self, key):
        return need(self.facts, key, "facts")

    def setting(self, key):
        return need(self.settings, key, "settings")

    def expect(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures.append(message)

    # UTILIZATION
    def utilization(self):
        # Cells over the core less the macros, so the tiles do not count at the top
        used = float(self.fact("cell_utilization"))
        target = float(self.setting("utilization_target"))
        self.expect(0 < used <= target,
                    f"cell utilization {used:.3f} is over the routed target {target:.3f}")

    # PINS
    def pins(self):
        die = self.fact("die")
        width = die[2] - die[0]
        edges = {}
        for edge, patterns in pairs(self.setting("pin_edges")):
            for pattern in patterns:
                edges.setdefault(edge, []).append(pattern)
        vertical = self.setting("pin_layer_vertical")
        horizontal = self.setting("pin_layer_horizontal")
        pins = self.fact("pins")
        self.expect(len(pins) > 0, "no signal pins")
        for pin in pins:
            name = need(pin, "name", "pin")
            bus = bus_of(name)
            planned = [edge for edge, patterns in edges.items()
                       if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns)]
            if len(planned) != 1:
                self.expect(False, f"pin {name} matches {len(planned)} planned edges")
                continue
            planned = planned[0]
            edge = need(pin, "edge", name)
            if planned == "centre":
                half = float(self.setting("centre_width")) / 2
                x = float(need(pin, "x", name))
                self.expect(edge == "north" and abs(x - width / 2) <= half,
                            f"pin {name} at {edge} x={x:.3f}, planned in the centre of the north edge")
            else:
                self.expect(edge == planned, f"pin {name} on the {edge} edge, planned {planned}")
            layer = vertical if planned in ("north", "south", "centre") else horizontal
            self.expect(need(pin, "layers", name) == [layer],
                        f"pin {name} on {need(pin, 'layers', name)}, planned {layer}")

    # ROUTING LAYERS
    def layers(self):
        routing = self.fact("routing_layers")
        low = self.setting("min_routing_layer")
        high = self.setting("max_routing_layer")
        self.expect(need(routing, "signal_min", "routing_layers") == low,
                    f"lowest signal layer {routing['signal_min']}, planned {low}")
        self.expect(need(routing, "signal_max", "routing_layers") == high,
                    f"highest signal layer {routing['signal_max']}, planned {high}")
        allowed = set(self.setting("supply_layers"))
        for layer in need(routing, "supply_wires", "routing_layers"):
            self.expect(layer in allowed, f"supply wire on {layer}, outside {sorted(allowed)}")
        pin_layers = self.setting("supply_pin_layers")
        supply = self.fact("supply_pins")
        self.expect(len(supply) >= 2, "fewer than two supply pins")
        for pin in supply:
            self.expect(need(pin, "layers", "supply pin") == pin_layers,
                        f"supply pin {pin.get('net')} on {pin.get('layers')}, planned {pin_layers}")

    # KEEP-OUTS
    def keepouts(self):
        die = self.fact("die")
        core = self.fact("core")
        margin = float(self.setting("core_margin"))
        for index in range(2):
            self.expect(core[index] - die[index] >= margin - 1e-3,
                        f"core starts {core[index] - die[index]:.3f} um inside the die, planned {margin}")
            self.expect(die[index + 2] - core[index + 2] >= margin - 1e-3,
                        f"core ends {die[index + 2] - core[index + 2]:.3f} um inside the die, planned {margin}")
        if not self.fact("macros"):
            return
        halo = float(self.setting("macro_halo"))
        for key in ("cell_clearance_um", "row_clearance_um"):
            gap = float(self.fact(key))
            self.expect(gap >= halo - 1e-3, f"{key} {gap:.3f} is under the halo {halo}")
        for region in self.fact("regions"):
            name = need(region, "name", "region")
            self.expect(int(need(region, "members", name)) > 0, f"region {name} holds no cell")
            self.expect(int(need(region, "outside", name)) == 0,
                        f"region {name}: {region['outside']} cells lie outside it")

    # MACROS
    def macros(self):
        ring = self.settings.get("tile_ring")
        macros = self.fact("macros")
        if not ring:
            self.expect(not macros, f"{len(macros)} macros in a level with no tile ring")
            return
        self.expect(len(macros) == len(ring), f"{len(macros)} tiles placed, {len(ring)} planned")
        by_index = {}
        for macro in macros:
            match = re.search(r"(\d+)\D*$", need(macro, "name", "macro"))
            if match:
                by_index[int(match.group(1))] = macro
        array_x = float(self.setting("array_x"))
        array_y = float(self.setting("array_y"))
        channel = float(self.setting("channel"))
        count = len(ring)
        for index, (column, row) in enumerate(ring):
            macro = by_index.get(index)
            if macro is None:
                self.expect(False, f"tile {index} is not placed")
                continue
            previous = ring[(index - 1) % count]
            following = ring[(index + 1) % count]
            planned = "MY" if float(following[0]) < float(previous[0]) else "R0"
            self.expect(macro["orientation"] == planned,
                        f"{macro['name']} is {macro['orientation']}, planned {planned}")
            x = array_x + int(column) * (float(macro["width"]) + channel)
            y = array_y + int(row) * (float(macro["height"]) + channel)
            self.expect(abs(float(macro["x"]) - x) < 0.5 and abs(float(macro["y"]) - y) < 0.5,
                        f"{macro['name']} at ({macro['x']}, {macro['y']}), planned ({x:.2f}, {y:.2f})")
            self.expect(macro["status"] in ("FIRM", "LOCKED", "COVER"),
                        f"{macro['name']} is {macro['status']}, not fixed")

    # SCAN CHAINS
    def scan(self):
        chains = self.fact("scan_chains")
        planned = {}
        for clock, ports in pairs(self.setting("scan_chains")):
            for port in ports:
                planned[int(port)] = clock
        self.expect(len(chains) == len(planned), f"{len(chains)} scan chains, {len(planned)} planned")
        tolerance = int(self.setting("scan_length_tolerance"))
        lengths = {}
        chained = 0
        for chain in chains:
            start = need(chain, "scan_in", "chain")
            port = int(re.search(r"\[(\d+)\]", start).group(1))
            flops = need(chain, "flops", start)
            chained += len(flops)
            end = need(chain, "scan_out", start)
            self.expect(end == f"scan_out[{port}]", f"chain from {start} ends at '{end}'")
            clock = planned.get(port)
            self.expect(clock is not None, f"chain from {start} is not planned")
            clocks = {need(flop, "clock", start) for flop in flops}
            self.expect(clocks == {clock}, f"chain from {start} runs on {sorted(clocks)}, planned {clock}")
            lengths.setdefault(clock, []).append(len(flops))
            self.synchronizers(start, [need(flop, "name", start) for flop in flops])
        for clock, counts in lengths.items():
            self.expect(max(counts) - min(counts) <= tolerance,
                        f"chains on {clock} hold {min(counts)} to {max(counts)} flops")
        flops = int(self.fact("flops"))
        self.expect(int(self.fact("scan_flops")) == flops,
                    f"{flops - int(self.fact('scan_flops'))} flops are not scan flops")
        self.expect(chained == flops, f"{chained} of {flops} flops are in a chain")

    def synchronizers(self, start, names):
        first = re.compile(r"^(.*u_sync[^.]*\.sync_q)\[0\](.*)$")
        names = [name.replace("\\", "") for name in names]
        for position, name in enumerate(names):
            match = first.match(name)
            if not match:
                continue
            partner = f"{match.group(1)}[1]{match.group(2)}"
            following = names[position + 1] if position + 1 < len(names) else None
            self.expect(following == partner,
                        f"chain from {start}: {name} is followed by {following}, not its second stage")

    def run(self):
        for check in (self.utilization, self.pins, self.layers, self.keepouts, self.macros, self.scan):
            check()


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        with open(argv[1], encoding="utf-8") as handle:
            facts = json.load(handle)
        settings = read_settings(argv[2])
        checker = Checker(facts, settings)
        if facts.get("design") != settings.get("design"):
            raise MissingFact(f"facts of {facts.get('design')} against settings of {settings.get('design')}")
        checker.run()
    except (OSError, ValueError, MissingFact, KeyError, TypeError, AttributeError) as error:
        print(f"check_targets: cannot judge: {error}", file=sys.stderr)
        return 2
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"check_targets {facts['design']}: {checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
