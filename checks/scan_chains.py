#!/usr/bin/env python3

import argparse
import json
import re
import sys

import cell_models
import liberty
import netlist
import result


def evaluate(function, values, cell):
    """A Liberty function of 0 and 1 values."""
    text = cell_models.expression(function, cell).replace("1'b", "")
    text = re.sub(r"~\s*", "1 ^ ", text)
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    if names - set(values):
        raise liberty.LibertyError(f"{cell}: {function} needs {sorted(names - set(values))}")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


def scan_inverts(cell, output):
    """Whether a scan flop's output carries the complement of what it shifted in."""
    state = cell.flops[0]
    names = state["names"]
    carried = []
    for bit in (0, 1):
        value = evaluate(state["next_state"], {"D": 0, "SE": 1, "SI": bit}, cell.name)
        values = {names[0]: value}
        if len(names) > 1:
            values[names[1]] = 1 - value
        carried.append(evaluate(cell.functions[output], values, cell.name))
    if carried == [0, 1]:
        return 0
    if carried == [1, 0]:
        return 1
    raise liberty.LibertyError(f"{cell.name}: {output} does not follow SI in shift")


class Tracer:
    def __init__(self, modules, top, library, blocks):
        self.library = library
        self.blocks = blocks                  # block module -> its traced chains by scan input
        macros = {name: {port: value[0] for port, value in modules[name].ports.items()} for name in blocks}
        self.connectivity = netlist.Connectivity(modules[top], library, macros)
        self.outputs = {self.connectivity.resolve(bit): bit
                        for bit in modules[top].port_bits("output") if bit.startswith("scan_out[")}

    def clock_root(self, net):
        """The port whose clock reaches a net, through buffers, inverters and clock gates."""
        for _ in range(200):
            driver = self.connectivity.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return pin
            cell = self.library.cell(instance.cell)
            if cell.is_clock_gate:
                source = [name for name in cell.inputs if name in cell.clock_pins or name == "CLK"]
            else:
                follower = cell.follower()
                source = [follower[0]] if follower else []
            if len(source) != 1:
                return None
            net = self.connectivity.resolve(instance.pins[source[0]][0])
        return None

    def next_stop(self, net):
        """The scan input, block pin or scan output reached from a net, and the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("out", self.outputs[net], inversions))
            for instance, pin in self.connectivity.loads.get(net, []):
                if instance.cell in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inversions))
                    continue
                cell = self.library.cell(instance.cell)
                if cell.is_flop and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                follower = cell.follower()
                if follower and pin == follower[0]:
                    output = self.connectivity.resolve(instance.pins[follower[1]][0])
                    pending.append((output, inversions + int(follower[2])))
        if len(found) != 1:
            names = [stop[1] if stop[0] == "out" else getattr(stop[1], "name", str(stop[1])) for stop in found]
            raise netlist.NetlistError(f"scan path from {net} reaches {len(found)} ends {names[:4]}")
        return found[0]

    def chain(self, scan_in):
        net = self.connectivity.resolve(scan_in)
        length = 0
        own = 0
        inversions = 0
        flops = []
        blocks = []
        clocks = set()
        for _ in range(1_000_000):
            kind, where, inverted = self.next_stop(net)
            inversions += inverted
            if kind == "out":
                return {"scan_in": scan_in, "scan_out": where, "length": length, "own_length": own,
                        "inversions": inversions,
                        "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                        "blocks": blocks, "clocks": sorted(str(clock) for clock in clocks)}
            if kind == "flop":
                cell = self.library.cell(where.cell)
                output = [pin for pin in cell.outputs if pin in where.pins]
                if len(output) != 1:
                    raise netlist.NetlistError(f"scan flop {where.name} drives {output}")
                inversions += scan_inverts(cell, output[0])
                length += 1
                own += 1
                flops.append(where.name)
                clock_pin = cell.flop_clock()[0]
                clocks.add(self.clock_root(self.connectivity.resolve(where.pins[clock_pin][0])))
                net = self.connectivity.resolve(where.pins[output[0]][0])
            else:
                instance, pin = where
                index = pin[len("scan_in["):-1]
                inner = self.blocks[instance.cell].get(f"scan_in[{index}]")
                if inner is None:
                    raise netlist.NetlistError(f"{instance.name}: no chain of the block starts at {pin}")
                length += inner["length"]
                inversions += inner["inversions"]
                clocks.add(self.clock_root(self.connectivity.resolve(instance.pins["clk"][0])))
                blocks.append(f"{instance.name}/{pin}")
                pins = instance.pins.get("scan_out")
                if not pins:
                    raise netlist.NetlistError(f"{instance.name}: scan_out is not connected")
                net = self.connectivity.resolve(pins[len(pins) - 1 - int(index)])
        raise netlist.NetlistError(f"chain from {scan_in} does not end")


def trace(arguments):
    library = liberty.Library(arguments.lib)
    modules = netlist.read(arguments.netlist)
    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            blocks[name] = {chain["scan_in"]: chain for chain in json.load(handle)["chains"]}
    if arguments.top not in modules:
        raise netlist.NetlistError(f"no module {arguments.top}")
    tracer = Tracer(modules, arguments.top, library, blocks)
    inputs = [bit for bit in modules[arguments.top].port_bits("input") if bit.startswith("scan_in[")]
    if not inputs:
        raise netlist.NetlistError(f"{arguments.top} has no scan_in port")
    chains = [tracer.chain(bit) for bit in inputs]
    flops = sum(1 for instance in modules[arguments.top].instances
                if instance.cell in library and library.cell(instance.cell).is_flop)
    for chain in chains:
        print(f"{chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops, "
              f"{chain['inversions'] % 2 and 'inverting' or 'not inverting'}")
    with open(arguments.out, "w") as handle:
        json.dump({"top": arguments.top, "flops": flops, "chains": chains}, handle, indent=1)


def read_shift_log(path, chains):
    """Rows of 'cycle sent seen' written by the testbench, bits as text, chain 0 last."""
    sent, seen = [], []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["SHIFTED"]:
                ended = True
            if not words or words[0] != "SHIFT":
                continue
            if len(words) != 4 or len(words[2]) != chains or len(words[3]) != chains:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if int(words[1]) != len(sent):
                raise ValueError(f"{path}:{number}: cycle {words[1]} out of order")
            sent.append(words[2][::-1])
            seen.append(words[3][::-1])
    if not sent or not ended:
        raise ValueError(f"{path}: the shift did not run to its end")
    return sent, seen


def fit(sent, seen, chain, longest):
    """Lengths and polarities under which every bit seen is a bit sent."""
    cycles = len(sent)
    fits = []
    for length in range(1, min(longest, cycles - 16) + 1):
        for inverted in (0, 1):
            ok = True
            for cycle in range(length - 1, cycles):
                bit = sent[cycle - length + 1][chain]
                want = bit if not inverted else {"0": "1", "1": "0"}.get(bit, "x")
                if seen[cycle][chain] != want:
                    ok = False
                    break
            if ok:
                fits.append((length, inverted))
    return fits


def judge(arguments):
    with open(arguments.trace) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    sent, seen = read_shift_log(arguments.log, arguments.chains)
    longest = max(chain["length"] for chain in chains)
    if len(sent) < 2 * longest + 16:
        raise ValueError(f"{len(sent)} shift cycles are too few for a chain of {longest}")

    figures = []
    notes = []
    details = []
    failed = 0
    for chain in chains:
        index = int(chain["scan_in"][len("scan_in["):-1])
        fits = fit(sent, seen, index, len(sent))
        expected = (chain["length"], chain["inversions"] % 2)
        ok = fits == [expected]
        failed += not ok
        found = ", ".join(f"{length} {'inverting' if inverted else 'not inverting'}"
                          for length, inverted in fits) or "no length fits"
        details.append({"chain": chain["scan_in"], "traced_length": chain["length"],
                        "traced_inverting": bool(expected[1]), "simulated": fits, "pass": ok})
        line = (f"{'PASS' if ok else 'FAIL'} {chain['scan_in']} -> {chain['scan_out']}: traced {expected[0]} flops "
                f"{'inverting' if expected[1] else 'not inverting'}, simulated {found}")
        print(line)
        if not ok:
            notes.append(line)
    lengths = [chain["length"] for chain in chains]
    notes.append(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    figures.append(("chains_failing", failed, "", "0", failed == 0))
    figures.append(("chains", len(chains), "", f"{arguments.chains}", len(chains) == arguments.chains))
    off_chain = traced["flops"] - sum(chain["own_length"] for chain in chains)
    figures.append(("flops_off_chain", off_chain, "", "0", off_chain == 0))
    mixed = [chain["scan_in"] for chain in chains if len(chain["clocks"]) != 1 or chain["clocks"] == ["None"]]
    figures.append(("chains_mixing_clocks", len(mixed), "", "0", not mixed))
    if mixed:
        notes.append("chains without one clock: " + ", ".join(mixed[:8]))
    ending = [chain["scan_in"] for chain in chains
              if chain["last"] and re.search(arguments.first_stage, chain["last"])]
    figures.append(("chains_ending_on_first_sync_stage", len(ending), "", "0", not ending))
    roots = sorted({clock for chain in chains for clock in chain["clocks"]})
    notes.append("clocks: " + ", ".join(f"{root} {sum(1 for chain in chains if chain['clocks'] == [root])} chains"
                                       for root in roots))
    result.finish(arguments.out, arguments.name, figures, True, notes, details)


def shift_cycles(arguments):
    """Enough cycles to fill the longest chain and then see it out twice over."""
    with open(arguments.trace) as handle:
        chains = json.load(handle)["chains"]
    print(2 * max(chain["length"] for chain in chains) + 64)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("cycles")
    counting.add_argument("--trace", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--lib", action="append", default=[])
    tracing.add_argument("--block", action="append", default=[], help="MODULE=TRACE.json of a hardened block")
    tracing.add_argument("--out", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--trace", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--chains", type=int, required=True)
    judging.add_argument("--name", required=True)
    judging.add_argument("--first-stage", default=r"\.sync_q\[0\]", help="names of synchronizers' first flops")
    judging.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
    elif arguments.command == "cycles":
        shift_cycles(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "judge" in sys.argv and "--out" in sys.argv else None
    name = sys.argv[sys.argv.index("--name") + 1] if "--name" in sys.argv else "scan_chains"
    result.run(main, lambda: out, name)
