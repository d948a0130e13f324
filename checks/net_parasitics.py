#!/usr/bin/env python3
"""Every loaded net of one level's routed netlist has parasitics in that level's SPEF.

A net is loaded when a cell's or a hardened block's input pin, or an output
port of the level, hangs on it. Blocks inside the level are read from their
own netlists for the directions of their ports only; their nets belong to
their own level and their own SPEF. A net that is named in the SPEF but not
in the netlist is counted too, since both come from one database.
"""

import argparse
import re
import sys

import liberty
import netlist
import result

SHOWN = 10


class SpefError(Exception):
    pass


def unescape(name):
    """A SPEF or Verilog name without its escapes, as the netlist reader keeps bit nets."""
    return re.sub(r"\\(.)", r"\1", name)


def spef_nets(path):
    """Names of the nets that have a *D_NET or *R_NET section, with the name map applied."""
    names = {}
    nets = set()
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                in_map = False
            if fields[0] in ("*D_NET", "*R_NET"):
                if len(fields) < 3:
                    raise SpefError(f"{path}:{number}: unparsed net header '{line.strip()}'")
                name = fields[1]
                if name.startswith("*"):
                    if name not in names:
                        raise SpefError(f"{path}:{number}: {name} is not in the name map")
                    name = names[name]
                nets.add(unescape(name))
    if not nets:
        raise SpefError(f"{path} has no *D_NET or *R_NET section")
    return nets


def block_directions(modules, top):
    """Port directions of every module other than the top, by bit and by bus name."""
    blocks = {}
    for name, module in modules.items():
        if name == top:
            continue
        pins = {}
        for port, (direction, _msb, _lsb) in module.ports.items():
            pins[port] = direction
        blocks[name] = pins
    return blocks


def loaded_nets(module, connectivity):
    loaded = set()
    for net, loads in connectivity.loads.items():
        if loads:
            loaded.add(net)
    for bit in module.port_bits("output"):
        loaded.add(connectivity.resolve(bit))
    return {net for net in loaded if not re.match(r"^\d*'", net)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=PATH, once a corner")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    def body():
        library = liberty.Library(arguments.lib)
        modules = netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        module = modules[arguments.top]
        connectivity = netlist.Connectivity(module, library, block_directions(modules, arguments.top))
        loaded = {unescape(net) for net in loaded_nets(module, connectivity)}
        if not loaded:
            raise netlist.NetlistError(f"{arguments.top} has no loaded net")
        figures = [("loaded_nets", len(loaded), "", "at least 1", len(loaded) > 0)]
        notes = [f"{len(loaded)} loaded nets in {arguments.top}"]
        details = {}
        for item in arguments.spef:
            corner, _, path = item.partition("=")
            if not corner or not path:
                raise SpefError(f"--spef {item}: give CORNER=PATH")
            annotated = spef_nets(path)
            missing = sorted(loaded - annotated)
            notes.append(f"{corner}: {len(annotated)} nets in {path}")
            if missing:
                notes.append(f"{corner}: without parasitics: " + ", ".join(missing[:SHOWN])
                             + (f" and {len(missing) - SHOWN} more" if len(missing) > SHOWN else ""))
            figures.append((f"{corner}_loaded_nets_without_parasitics", len(missing), "", "0", not missing))
            details[corner] = missing
        result.finish(arguments.out, arguments.name, figures, True, notes, details)

    result.run(body, lambda: arguments.out, arguments.name)


if __name__ == "__main__":
    main()
