#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import liberty
import netlist
import result


def macro_pins(paths):
    pins = {}
    if not paths:
        return pins
    for module in netlist.read(paths).values():
        pins[module.name] = {name: port[0] for name, port in module.ports.items()}
    return pins


def clock_source(connectivity, net):
    """Follow a clock net back through buffers and inverters to what drives it."""
    for _ in range(200):
        driver = connectivity.driver.get(net)
        if driver is None:
            return "undriven", net
        instance, pin = driver
        if instance == "port":
            return "port", pin
        cell = connectivity.library.cell(instance.cell)
        if cell.is_clock_gate:
            return "gate", instance.name
        follower = cell.follower()
        if follower is None:
            return "logic", instance.name
        net = connectivity.resolve(instance.pins[follower[0]][0])
    raise netlist.NetlistError(f"clock path from {net} is longer than 200 cells")


def group_of(name):
    """A register's group: its name up to the first index or register suffix."""
    return re.split(r"\[|\$", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-netlist", action="append", default=[])
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    library = liberty.Library(arguments.lib)
    modules = netlist.read([arguments.netlist])
    if arguments.top not in modules:
        raise netlist.NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    connectivity = netlist.Connectivity(modules[arguments.top], library, macro_pins(arguments.macro_netlist))

    # TRACE EVERY FLOP
    sources = collections.Counter()
    ungated = collections.Counter()
    flops = 0
    for instance in connectivity.module.instances:
        if instance.cell not in library:
            continue
        cell = library.cell(instance.cell)
        if not cell.is_flop:
            continue
        flops += 1
        clock_pin, _ = cell.flop_clock()
        nets = instance.pins.get(clock_pin)
        if not nets:
            raise netlist.NetlistError(f"flop {instance.name} has no {clock_pin} connection")
        kind, where = clock_source(connectivity, connectivity.resolve(nets[0]))
        sources[kind] += 1
        if kind != "gate":
            ungated[f"{group_of(instance.name)} ({kind} {where})"] += 1
    if flops == 0:
        raise netlist.NetlistError(f"{arguments.top} has no flop")

    gated_pct = 100.0 * sources["gate"] / flops
    notes = [f"{flops} flops: {sources['gate']} behind a clock gate, "
             + ", ".join(f"{count} from {kind}" for kind, count in sources.items() if kind != "gate")]
    for group, count in ungated.most_common(12):
        notes.append(f"ungated: {count} in {group}")
    result.finish(arguments.out, f"clock_gating_{arguments.top}",
                  [("gated_flops_pct", round(gated_pct, 2), "%", f">= {arguments.min_pct}",
                    gated_pct >= arguments.min_pct)],
                  True, notes,
                  {"flops": flops, "sources": dict(sources), "ungated_groups": dict(ungated)})


if __name__ == "__main__":
    out = None
    if "--out" in sys.argv:
        out = sys.argv[sys.argv.index("--out") + 1]
    result.run(main, lambda: out, "clock_gating")
