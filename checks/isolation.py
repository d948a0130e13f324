#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import liberty
import netlist
import replay
import result

ENTRY = re.compile(r"^\((\S+)\s.*\(TC\s+(\d+)\)")
MIN_WINDOW = 64                                # cycles a phase must stay disabled to be judged
ENABLE_LAG = 16                                # cycles for a mask change to reach the rotator


def read_saif(path, scope):
    """Toggle counts of the nets directly inside one instance path."""
    counts = {}
    stack = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split()[1].replace("\\", ""))
                in_nets = False
            elif line == "(NET":
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets and stack == scope:
                match = ENTRY.match(line)
                if not match:
                    raise ValueError(f"{path}: cannot read '{line}'")
                counts[match.group(1).replace("\\", "")] = int(match.group(2))
    if not counts:
        raise ValueError(f"{path}: no net under {'/'.join(scope)}")
    return counts


def plain(net):
    return net.lstrip("\\")


def named(name, pattern):
    return name == pattern or name.startswith(pattern + "$") or name.startswith(pattern + "[")


class Cones:
    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.library = connectivity.library

    def cell(self, instance):
        return self.library.cell(instance.cell)

    def outputs(self, instance):
        nets = []
        for pin in self.cell(instance).outputs:
            for net in instance.pins.get(pin, []):
                nets.append(self.connectivity.resolve(net))
        return nets

    def forward(self, nets, through_clock_buffers=False):
        """Nets reached from the given ones through combinational cells."""
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for instance, _ in self.connectivity.loads.get(net, []):
                if instance.cell not in self.library:
                    continue
                cell = self.cell(instance)
                if cell.is_sequential:
                    continue
                for output in self.outputs(instance):
                    if output not in reached:
                        reached.add(output)
                        pending.append(output)
        return reached

    def backward(self, nets):
        """Nets behind the given ones, through combinational cells."""
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            driver = self.connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance = driver[0]
            cell = self.cell(instance)
            if cell.is_sequential:
                continue
            for pin in cell.inputs:
                for source in instance.pins.get(pin, []):
                    source = self.connectivity.resolve(source)
                    if source not in reached:
                        reached.add(source)
                        pending.append(source)
        return reached

    def copies_source(self, net):
        """Whether a net is a register output or port, or a buffered or inverted copy of one."""
        for _ in range(100):
            driver = self.connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                return True
            cell = self.cell(driver[0])
            if cell.is_sequential:
                return True
            follower = cell.follower()
            if follower is None:
                return False
            net = self.connectivity.resolve(driver[0].pins[follower[0]][0])
        return False

    def data_inputs(self, instances):
        """Nets at the inputs of sequential cells, scan inputs and clocks aside."""
        nets = []
        for instance in instances:
            cell = self.cell(instance)
            clocks = set(cell.clock_pins)
            if cell.is_flop:
                clocks.add(cell.flop_clock()[0])
            for pin in cell.inputs:
                if pin in clocks or pin in ("SI", "SE", "CLK"):
                    continue
                nets += [self.connectivity.resolve(net) for net in instance.pins.get(pin, [])]
        return nets

    def own_logic(self, members, own_outputs=()):
        """Nets ahead of the member cells that feed nothing else."""
        members = set(id(instance) for instance in members)
        module = self.connectivity.module
        sequential = [instance for instance in module.instances
                      if instance.cell in self.library and self.cell(instance).is_sequential]
        inside = self.data_inputs([instance for instance in sequential if id(instance) in members])
        outside = self.data_inputs([instance for instance in sequential if id(instance) not in members])
        for bit in module.port_bits("output"):
            (inside if bit.startswith(tuple(own_outputs)) and own_outputs else outside).append(
                self.connectivity.resolve(bit))
        ahead = self.backward(inside)
        shared = ahead & self.backward(outside)
        # Buffered copies of a register or port are the operand itself, which
        # toggles by design, so only logic that computes something is counted.
        own = {net for net in ahead - shared if not self.copies_source(net)}
        return own, shared

    def flops(self, pattern):
        return [instance for instance in self.connectivity.module.instances
                if instance.cell in self.library and self.cell(instance).is_flop and named(instance.name, pattern)]

    def gates(self, prefix):
        return [instance for instance in self.connectivity.module.instances
                if instance.cell in self.library and self.cell(instance).is_clock_gate
                and instance.name.startswith(prefix)]


def toggles(counts, nets):
    missing = [net for net in nets if plain(net) not in counts and not net.startswith("1'b")]
    if missing:
        raise ValueError(f"{len(missing)} nets have no activity, such as {missing[:3]}")
    return collections.Counter({net: counts[plain(net)] for net in nets if not net.startswith("1'b")})


def error_unit(arguments, cones, module, files):
    if not arguments.lane_activity:
        record = replay.Record(os.path.join(arguments.records, arguments.lane_run), arguments.lane)
        record.check_ports(module)
        first = record.release() + replay.SETTLE
        last = len(record.rows) - 1
        selected = [row for row in range(first, last + 1) if record.field(row, "ctl_grad_en") != "0"]
        if selected:
            raise ValueError(f"lane {arguments.lane} is selected in {len(selected)} cycles of {arguments.lane_run}")

    registers = [flop for flop in cones.connectivity.module.instances
                 if flop.name.startswith(arguments.error_unit)
                 and flop.cell in cones.library and cones.cell(flop).is_flop]
    gates = cones.gates(arguments.error_unit)
    if not registers or not gates:
        raise ValueError(f"no register or clock gate named {arguments.error_unit}*")
    starts = [net for instance in registers + gates for net in cones.outputs(instance)]
    behind = cones.forward(starts)
    ahead, _ = cones.own_logic(registers + gates, arguments.error_outputs)
    ahead -= behind

    # The isolation cells are the unit's boundary. A net that reaches only
    # their data inputs is the shared operand ahead of them, which toggles by
    # design, so it is not counted as the unit's own logic.
    operand = set()
    for net in ahead:
        loads = cones.connectivity.loads.get(net, [])
        if loads and all(".u_isolate" in instance.name and pin == "A" for instance, pin in loads):
            operand.add(net)
    ahead -= operand

    if arguments.lane_activity:
        saif, first, last = arguments.lane_activity, 0, -1
    else:
        saif = os.path.join(arguments.work, f"error_unit_lane_{arguments.lane}.saif")
        replay.replay(arguments.replay_command, files, record, first, last, saif, saif.replace(".saif", ".log"))
    counts = read_saif(saif, arguments.scope.split("/"))
    inside = toggles(counts, behind)
    feeding = toggles(counts, ahead)
    fed = collections.Counter()
    for net, count in feeding.items():
        if count:
            for instance, _ in cones.connectivity.loads.get(net, []):
                if instance in registers or instance in gates:
                    fed[re.split(r"\[|\$", instance.name, maxsplit=1)[0]] += 1
    return {"registers": len(registers), "gates": len(gates), "cycles": last - first + 1,
            "nets": len(behind), "toggles": sum(inside.values()), "rows": [first, last],
            "toggling_nets": sum(1 for count in inside.values() if count),
            "input_nets": len(ahead), "input_toggles": sum(feeding.values()),
            "toggling_input_nets": sum(1 for count in feeding.values() if count),
            "busiest": [f"{net} {count}" for net, count in (inside + feeding).most_common(6) if count],
            "fed_by_toggling_logic": dict(fed)}


def disabled_windows(record, phases):
    """Stretches of rows in which one test phase stays masked at the tile's input."""
    first = record.release() + replay.SETTLE
    last = len(record.rows) - 1
    windows = []
    for phase in range(phases):
        start = None
        for row in range(first, last + 2):
            masked = row <= last and record.field(row, "ctl_phase_en")[phases - 1 - phase] == "0"
            if masked and start is None:
                start = row
            elif not masked and start is not None:
                if row - start >= MIN_WINDOW:
                    windows.append((phase, start + ENABLE_LAG, row - 1))
                start = None
    return windows


def rotators(arguments, cones, module, files):
    record = replay.Record(os.path.join(arguments.records, arguments.mask_run), arguments.mask_tile)
    record.check_ports(module)
    phases = len(record.field(0, "ctl_phase_en"))
    windows = disabled_windows(record, phases)
    if not windows:
        raise ValueError(f"no test phase stays disabled for {MIN_WINDOW} cycles in {arguments.mask_run}")

    judged = []
    for phase, first, last in windows:
        enables = cones.flops(arguments.enable.format(phase=phase))
        targets = cones.flops(arguments.rotator.format(phase=phase))
        if len(enables) != 1 or not targets:
            raise ValueError(f"phase {phase}: {len(enables)} enable registers and {len(targets)} candidate registers")
        enable_nets = cones.outputs(enables[0])
        nets, shared = cones.own_logic(targets)
        reached = len(cones.forward(enable_nets) & nets)
        if not nets:
            raise ValueError(f"phase {phase}: no logic feeds the candidate registers alone")

        saif = os.path.join(arguments.work, f"rotator_{phase}_{first}.saif")
        replay.replay(arguments.replay_command, files, record, first, last, saif, saif.replace(".saif", ".log"))
        counts = read_saif(saif, arguments.scope.split("/"))
        enable_toggles = sum(toggles(counts, enable_nets).values())
        if enable_toggles:
            raise ValueError(f"phase {phase}: its enable register toggles {enable_toggles} times in rows {first} to {last}")
        counted = toggles(counts, nets)
        shared_toggles = sum(toggles(counts, shared).values())
        judged.append({"phase": phase, "rows": [first, last], "nets": len(nets), "shared_nets": len(shared),
                       "reached_by_enable": reached,
                       "shared_toggles": shared_toggles, "toggling_nets": sum(1 for count in counted.values() if count),
                       "candidate_registers": len(targets), "toggles": sum(counted.values()),
                       "busiest": [f"{net} {count}" for net, count in counted.most_common(8) if count]})
    return judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="longan_tile")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--records")
    parser.add_argument("--package")
    parser.add_argument("--models")
    parser.add_argument("--bench")
    parser.add_argument("--replay-command")
    parser.add_argument("--lane-run", default="workload")
    parser.add_argument("--lane", type=int, default=1)
    parser.add_argument("--error-unit", default="u_error.")
    parser.add_argument("--error-outputs", action="append", default=["grad_"])
    parser.add_argument("--mask-run", default="masks")
    parser.add_argument("--mask-tile", type=int, default=0)
    parser.add_argument("--enable", default="g_enable[4].g_phase.phase_en[{phase}]")
    parser.add_argument("--rotator", default="u_search.g_phase[{phase}].cand_q")
    parser.add_argument("--units", default="lane,rotators")
    parser.add_argument("--lane-activity", help="a SAIF file to judge in place of a replay of the lane")
    parser.add_argument("--scope", default="tile_replay_tb/dut")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    library = liberty.Library(arguments.lib)
    module = replay.tile_module(arguments.netlist, arguments.top)
    cones = Cones(netlist.Connectivity(module, library))
    files = None
    if not arguments.lane_activity or "rotators" in arguments.units:
        for option in ("records", "package", "models", "bench", "replay_command"):
            if getattr(arguments, option) is None:
                raise ValueError(f"a replay needs --{option.replace('_', '-')}")
        files = replay.file_list(os.path.join(arguments.work, "replay.f"), arguments.package, arguments.models,
                                 arguments.netlist, arguments.bench)

    lane = error_unit(arguments, cones, module, files)
    phases = rotators(arguments, cones, module, files) if "rotators" in arguments.units else []

    figures = [("error_unit_toggles", lane["toggles"], "", "0", lane["toggles"] == 0),
               ("error_unit_input_logic_toggles", lane["input_toggles"], "", "0", lane["input_toggles"] == 0)]
    notes = [f"lane {arguments.lane} in {arguments.lane_run} over {lane['cycles']} cycles: {lane['registers']} registers "
             f"and {lane['gates']} clock gates; {lane['toggling_nets']} of {lane['nets']} nets behind them toggle, "
             f"and {lane['toggling_input_nets']} of {lane['input_nets']} nets that feed only them"]
    notes += [f"error unit: {line}" for line in lane["busiest"]]
    if lane["fed_by_toggling_logic"]:
        notes.append("toggling logic feeds " + ", ".join(f"{name} ({count} inputs)"
                                                         for name, count in lane["fed_by_toggling_logic"].items()))
    for phase in phases:
        figures.append((f"rotator_{phase['phase']}_toggles", phase["toggles"], "", "0", phase["toggles"] == 0))
        notes.append(f"phase {phase['phase']} disabled in rows {phase['rows'][0]} to {phase['rows'][1]} of "
                     f"{arguments.mask_run}: {phase['toggling_nets']} of its {phase['nets']} own nets toggle, "
                     f"and its enable reaches {phase['reached_by_enable']} of them; "
                     f"{phase['shared_nets']} nets shared with other units toggle {phase['shared_toggles']} times")
        notes += [f"rotator {phase['phase']}: {line}" for line in phase["busiest"]]
    result.finish(arguments.out, "isolation_tile", figures, True, notes, {"error_unit": lane, "rotators": phases})


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    result.run(main, lambda: out, "isolation_tile")
