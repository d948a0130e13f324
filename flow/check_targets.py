#!/usr/bin/env python3
"""Hold a placed design to the floorplan and scan targets of its settings,
and the settings to the specification's targets.

Usage: check_targets.py FACTS.json SETTINGS.tcl [--rules RULE,...]

FACTS.json is written by flow/dump_targets.tcl from a database of the level.
Every rule runs unless --rules names some, and the output lists the rules
that ran and those that did not. Exits 1 on any failed target and 2 on a
missing or unreadable fact, or on a rule that the database can't answer.
"""

import argparse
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

# SPECIFICATION
# The floorplan and scan targets of each level, as the specification and the
# integration notes give them. The settings must carry these.
PLAN = {
    "longan": {
        "aspect": 2.0,
        "pin_edges": {
            "south": ["eq_valid", "eq_data"],
            "north": ["soft_valid", "soft_data", "soft_qjump"],
            "west": ["reg_*", "clk", "cfg_clk", "rst_n", "cfg_rst_n"],
            "east": ["scan_*"],
        },
        "tile_ring": [[0, 0], [1, 0], [2, 0], [3, 0], [3, 1], [2, 1], [1, 1], [1, 2],
                      [2, 2], [3, 2], [3, 3], [2, 3], [1, 3], [0, 3], [0, 2], [0, 1]],
        "mirrored": [4, 5, 6, 10, 11, 12, 13],
        "signal_layers": ["M1", "M7"],
        "power_layers": ["M8", "M9"],
        "scan_chains": {"clk": 3, "cfg_clk": 1},
    },
    "longan_tile": {
        "pin_edges": {
            "south": ["in_*"],
            "north": ["out_*"],
            "west": ["win_prev*", "win_out_early"],
            "east": ["win_next*", "win_out"],
            "centre": ["coef_*", "ctl_*", "grad_*", "clk", "rst_n", "scan_*"],
        },
        "centre_width": 30.0,
        "utilization": 0.58,
        "signal_layers": ["M1", "M5"],
        "power_layers": ["M5"],
        "scan_chains": {"clk": 8},
    },
}

RULES = ["utilization", "pins", "layers", "keepouts", "halo", "regions", "macros", "scan", "synchronizers",
         "plan"]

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


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", str(name))
    if not match:
        raise MissingFact(f"'{name}' is not a metal layer")
    return int(match.group(1))


def mirrored(ring):
    """Tiles whose ring runs west, which the floorplan mirrors."""
    count = len(ring)
    return [index for index in range(count)
            if float(ring[(index + 1) % count][0]) < float(ring[(index - 1) % count][0])]


def edge_of(bus, edges):
    """The edges whose patterns match a bus name."""
    return [edge for edge, patterns in edges.items()
            if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns)]


class Checker:
    def __init__(self, facts, settings):
        self.facts = facts
        self.settings = settings
        self.failures = []
        self.counts = {}
        self.rule = None

    def fact(self, key):
        return need(self.facts, key, "facts")

    def setting(self, key):
        return need(self.settings, key, "settings")

    def expect(self, ok, message):
        passed, failed = self.counts[self.rule]
        if ok:
            self.counts[self.rule] = (passed + 1, failed)
        else:
            self.counts[self.rule] = (passed, failed + 1)
            self.failures.append(message)

    def placed(self):
        # A rule on cell positions can't be judged before placement
        unplaced = int(self.fact("unplaced_cells"))
        if unplaced:
            raise MissingFact(f"rule {self.rule} needs a placed design, and {unplaced} cells of "
                              f"stage {self.facts.get('stage')} are not placed")

    # UTILIZATION
    def utilization(self):
        # Cells over the core less the macros, so the tiles do not count at the top
        self.placed()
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
            planned = edge_of(bus_of(name), edges)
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
        wires = need(routing, "supply_wires", "routing_layers")
        self.expect(len(wires) > 0, "no supply wires")
        for layer in wires:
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
        if self.fact("macros"):
            halo = float(self.setting("macro_halo"))
            gap = float(self.fact("row_clearance_um"))
            self.expect(gap >= halo - 1e-3, f"row_clearance_um {gap:.3f} is under the halo {halo}")

    def halo(self):
        self.placed()
        if not self.fact("macros"):
            return
        halo = float(self.setting("macro_halo"))
        gap = float(self.fact("cell_clearance_um"))
        self.expect(gap >= halo - 1e-3, f"cell_clearance_um {gap:.3f} is under the halo {halo}")

    def regions(self):
        self.placed()
        planned = [name[0] for name in self.settings.get("regions", [])[0::3]]
        found = {need(region, "name", "region"): region for region in self.fact("regions")}
        self.expect(sorted(found) == sorted(planned), f"regions {sorted(found)}, planned {sorted(planned)}")
        for name, region in found.items():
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
        turned = mirrored(ring)
        for index, (column, row) in enumerate(ring):
            macro = by_index.get(index)
            if macro is None:
                self.expect(False, f"tile {index} is not placed")
                continue
            planned = "MY" if index in turned else "R0"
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
        for clock, counts in lengths.items():
            self.expect(max(counts) - min(counts) <= tolerance,
                        f"chains on {clock} hold {min(counts)} to {max(counts)} flops")
        flops = int(self.fact("flops"))
        self.expect(int(self.fact("scan_flops")) == flops,
                    f"{flops - int(self.fact('scan_flops'))} flops are not scan flops")
        self.expect(chained == flops, f"{chained} of {flops} flops are in a chain")

    # SYNCHRONIZERS
    # A synchronizer's first stage must be followed in its chain by its own
    # second stage. Every first stage in the design is looked for, and a level
    # with chains on two clocks crosses between them, so it must have some.
    def synchronizers(self):
        first = re.compile(r"^(.*u_sync[^.]*\.sync_q)\[0\](.*)$")
        clocks = [clock for clock, _ in pairs(self.setting("scan_chains"))]
        if len(clocks) > 1:
            self.expect(len(self.fact("synchronizers")) > 0,
                        f"no synchronizer in a level with chains on {' and '.join(clocks)}")
        following = {}
        for chain in self.fact("scan_chains"):
            names = [need(flop, "name", "chain").replace("\\", "") for flop in need(chain, "flops", "chain")]
            for position, name in enumerate(names):
                following[name] = names[position + 1] if position + 1 < len(names) else None
        for name in self.fact("synchronizers"):
            name = name.replace("\\", "")
            match = first.match(name)
            if not match:
                self.expect(False, f"{name} is not the first stage of a synchronizer")
                continue
            partner = f"{match.group(1)}[1]{match.group(2)}"
            if name not in following:
                self.expect(False, f"{name} is in no chain")
                continue
            self.expect(following[name] == partner,
                        f"{name} is followed by {following[name]}, not its second stage")

    # SETTINGS AGAINST THE SPECIFICATION
    def plan(self):
        design = self.setting("design")
        if design not in PLAN:
            raise MissingFact(f"no targets for {design}")
        target = PLAN[design]

        # Pin sides, for every bus of the design
        edges = {}
        for edge, patterns in pairs(self.setting("pin_edges")):
            edges.setdefault(edge, []).extend(patterns)
        buses = sorted({bus_of(need(pin, "name", "pin")) for pin in self.fact("pins")})
        for bus in buses:
            wanted = edge_of(bus, target["pin_edges"])
            given = edge_of(bus, edges)
            self.expect(len(wanted) == 1 and given == wanted,
                        f"settings put {bus} on {given or 'no edge'}, the specification {wanted or 'none'}")
        for edge, patterns in target["pin_edges"].items():
            for pattern in patterns:
                self.expect(any(fnmatch.fnmatchcase(bus, pattern) for bus in buses),
                            f"no pin of {pattern}, which the specification puts on the {edge} edge")
        if "centre_width" in target:
            width = float(self.setting("centre_width"))
            self.expect(width <= target["centre_width"],
                        f"centre group {width} um wide, the specification {target['centre_width']} um")

        # Outline
        if "aspect" in target:
            die = self.fact("die")
            aspect = (die[2] - die[0]) / (die[3] - die[1])
            self.expect(abs(aspect - target["aspect"]) < 1e-3,
                        f"die aspect {aspect:.4f}, the specification {target['aspect']}")

        # Tile ring and the mirrored tiles
        ring = [[int(column), int(row)] for column, row in self.settings.get("tile_ring", [])]
        planned_ring = target.get("tile_ring", [])
        self.expect(ring == planned_ring, f"tile ring {ring}, the specification {planned_ring}")
        if planned_ring:
            turned = mirrored(ring)
            self.expect(turned == target["mirrored"],
                        f"tiles {turned} mirrored, the specification {target['mirrored']}")

        # Layers
        low, high = (layer_number(layer) for layer in target["signal_layers"])
        power = [layer_number(layer) for layer in target["power_layers"]]
        bottom = layer_number(self.setting("min_routing_layer"))
        top = layer_number(self.setting("max_routing_layer"))
        self.expect(low <= bottom <= top <= high,
                    f"signal layers M{bottom} to M{top}, the specification M{low} to M{high}")
        for key in ("pin_layer_vertical", "pin_layer_horizontal"):
            layer = layer_number(self.setting(key))
            self.expect(bottom <= layer <= top, f"{key} M{layer} outside the signal layers M{bottom} to M{top}")
        supply = [layer_number(layer) for layer in self.setting("supply_layers")]
        self.expect(max(supply) <= max([high] + power),
                    f"supply on M{max(supply)}, above the specification's M{max([high] + power)}")
        for layer in power:
            if layer > high:
                self.expect(layer in supply, f"no supply on M{layer}, which the specification gives to power")
        for layer in self.setting("supply_pin_layers"):
            self.expect(layer_number(layer) in power,
                        f"supply pins on {layer}, the specification's power layers {target['power_layers']}")

        # Utilization
        if "utilization" in target:
            value = float(self.setting("utilization_target"))
            self.expect(value <= target["utilization"],
                        f"utilization target {value}, the specification {target['utilization']}")

        # Chains on each clock
        chains = {clock: len(ports) for clock, ports in pairs(self.setting("scan_chains"))}
        self.expect(chains == target["scan_chains"],
                    f"scan chains {chains}, the specification {target['scan_chains']}")

    def run(self, rules):
        for rule in rules:
            self.rule = rule
            self.counts[rule] = (0, 0)
            getattr(self, rule)()


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("facts")
    parser.add_argument("settings")
    parser.add_argument("--rules", default=",".join(RULES))
    args = parser.parse_args(argv[1:])
    rules = [rule for rule in args.rules.split(",") if rule]
    unknown = [rule for rule in rules if rule not in RULES]
    if unknown or not rules:
        print(f"check_targets: unknown rules {unknown}, known {RULES}", file=sys.stderr)
        return 2
    try:
        with open(args.facts, encoding="utf-8") as handle:
            facts = json.load(handle)
        settings = read_settings(args.settings)
        checker = Checker(facts, settings)
        if facts.get("design") != settings.get("design"):
            raise MissingFact(f"facts of {facts.get('design')} against settings of {settings.get('design')}")
        checker.run([rule for rule in RULES if rule in rules])
    except (OSError, ValueError, MissingFact, KeyError, TypeError, AttributeError) as error:
        print(f"check_targets: cannot judge: {error}", file=sys.stderr)
        return 2
    design = facts["design"]
    for failure in checker.failures:
        print(f"FAIL {failure}")
    for rule, (passed, failed) in checker.counts.items():
        print(f"check_targets {design}: {rule:<13} {passed:5d} passed, {failed} failed")
    skipped = [rule for rule in RULES if rule not in rules]
    print(f"check_targets {design}: on {facts.get('stage')}, not run: {' '.join(skipped) or 'none'}")
    print(f"check_targets {design}: {sum(passed for passed, _ in checker.counts.values())} passed, "
          f"{len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
