#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

import result


SHOWN_DRIVERS = 5


class TimingError(Exception):
    pass


def session(arguments, mode, corner):
    folder = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in ("slack.txt", "latency.tsv", "parasitics.txt", "unannotated.tsv", "groups.txt", "reference.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    sdc = arguments.sdc[mode]
    blocks = []
    for instance in arguments.block_instance:
        blocks += [instance, arguments.block_spef[corner]]
    environment = dict(os.environ,
                       CHECK_LIBS=arguments.libs[corner], CHECK_NETLISTS=" ".join(arguments.netlist),
                       CHECK_TOP=arguments.top, CHECK_SDC=" ".join(sdc), CHECK_SPEF=arguments.spef[corner],
                       CHECK_BLOCK_SPEF=" ".join(blocks), CHECK_OUT_DIR=os.path.abspath(folder))
    for path in arguments.netlist + sdc + [arguments.spef[corner]] + blocks[1::2]:
        if not os.path.exists(path):
            raise TimingError(f"{path} is missing")
    log = os.path.join(folder, "timing.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(arguments.layout_command) + [arguments.script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    if status != 0:
        raise TimingError(f"{mode} at {corner} failed (exit {status}), see {log}")

    slack = {}
    with open(os.path.join(folder, "slack.txt")) as handle:
        for line in handle:
            name, value = line.split()
            slack[name] = float(value)
    if len(slack) != 4:
        raise TimingError(f"{folder}/slack.txt holds {sorted(slack)}")
    with open(os.path.join(folder, "parasitics.txt")) as handle:
        counts = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", handle.read(), re.MULTILINE)
    if len(counts) != 2:
        raise TimingError(f"{folder}/parasitics.txt does not give the unannotated drivers")
    drivers = []
    with open(os.path.join(folder, "unannotated.tsv")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0] or not fields[1] or not fields[2].isdigit():
                raise TimingError(f"{folder}/unannotated.tsv line {number}: '{line.rstrip()}'")
            drivers.append((fields[0], fields[1], int(fields[2])))
    if len(drivers) != sum(int(count) for count in counts):
        raise TimingError(f"{folder}/unannotated.tsv lists {len(drivers)} drivers, the report "
                          f"{' + '.join(counts)}")
    loaded = [driver for driver in drivers if driver[2] > 0]
    slack["unannotated_unloaded_drivers"] = len(drivers) - len(loaded)
    slack["unannotated_loaded_drivers"] = len(loaded)
    arrivals = {}
    with open(os.path.join(folder, "latency.tsv")) as handle:
        for line in handle:
            pin, clock, value = line.rstrip("\n").split("\t")
            if not re.fullmatch(r"-?[\d.]+(e-?\d+)?", value):
                raise TimingError(f"{folder}/latency.tsv: arrival '{value}' at {pin}")
            arrivals.setdefault(clock, {})[pin] = float(value)
    if not arrivals:
        raise TimingError(f"no register clock pin in {folder}/latency.tsv")
    return slack, arrivals, loaded


def unannotated(slack, loaded, label=""):
    prefix = f"{label}_" if label else ""
    figures = [(f"{prefix}unannotated_unloaded_drivers", slack["unannotated_unloaded_drivers"], "",
                "information", True),
               (f"{prefix}unannotated_loaded_drivers", len(loaded), "", "<= 0", not loaded)]
    where = f"{label}: " if label else ""
    notes = [f"{where}loaded driver without parasitics {pin} (net {net}, loads {loads})"
             for pin, net, loads in loaded[:SHOWN_DRIVERS]]
    if len(loaded) > SHOWN_DRIVERS:
        notes.append(f"{where}{len(loaded) - SHOWN_DRIVERS} more loaded drivers without parasitics")
    return figures, notes


def spread(values):
    values = list(values)
    return statistics.fmean(values), min(values), max(values)


def clock(arguments):
    mode = arguments.modes[0]
    corner = arguments.corners[0]
    slack, arrivals, loaded = session(arguments, mode, corner)
    if arguments.clock not in arrivals:
        raise TimingError(f"no register on clock {arguments.clock}")
    latency = arrivals[arguments.clock]
    mean, low, high = spread(latency.values())
    figures = []
    if arguments.max_latency_ps is not None:
        figures.append(("latency_max_ps", round(high, 1), "ps", f"<= {arguments.max_latency_ps}",
                        high <= arguments.max_latency_ps))
    if arguments.mean_latency_ps is not None:
        error = mean - arguments.mean_latency_ps
        figures.append(("latency_mean_ps", round(mean, 1), "ps",
                        f"{arguments.mean_latency_ps} +- {arguments.latency_tolerance_ps}",
                        abs(error) <= arguments.latency_tolerance_ps))
    figures.append(("skew_ps", round(high - low, 1), "ps", f"<= {arguments.max_skew_ps}",
                    high - low <= arguments.max_skew_ps))
    rows, notes = unannotated(slack, loaded)
    figures += rows
    notes.insert(0, f"{len(latency)} registers on {arguments.clock} in {mode} at {corner}, without derates: "
                    f"mean {mean:.1f} ps, {low:.1f} to {high:.1f} ps")
    for entry in arguments.bank:
        name, prefix = entry.split("=", 1)
        members = [value for pin, value in latency.items() if pin.startswith(prefix)]
        if not members:
            raise TimingError(f"bank {name}: no register under {prefix}")
        bank_mean, bank_low, bank_high = spread(members)
        worst = max(bank_high - bank_mean, bank_mean - bank_low)
        figures.append((f"{name}_spread_ps", round(worst, 1), "ps", f"<= {arguments.max_bank_spread_ps}",
                        worst <= arguments.max_bank_spread_ps))
        notes.append(f"{name}: {len(members)} registers, mean {bank_mean:.1f} ps, {bank_low:.1f} to {bank_high:.1f} ps")
    result.finish(arguments.out, arguments.name, figures, True, notes)


def flat(arguments):
    figures = []
    notes = []
    details = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            slack, arrivals, loaded = session(arguments, mode, corner)
            label = f"{mode}_{corner}"
            details[label] = slack
            with open(os.path.join(arguments.work, label, "groups.txt")) as handle:
                details[label]["worst_paths"] = [line.split() for line in handle if line.strip()]
            details[label]["loaded_unannotated"] = [list(driver) for driver in loaded[:SHOWN_DRIVERS]]
            rows, driver_notes = unannotated(slack, loaded, label)
            figures += rows
            notes += driver_notes
            for check in ("setup", "hold"):
                wns = slack[f"{check}_wns_ps"]
                figures.append((f"{label}_{check}_wns_ps", round(wns, 1), "ps", ">= 0", wns >= 0))
                notes.append(f"{label} {check}: WNS {wns:.1f} ps, TNS {slack[f'{check}_tns_ps']:.1f} ps")
            if arguments.clock in arrivals:
                mean, low, high = spread(arrivals[arguments.clock].values())
                notes.append(f"{label} {arguments.clock}: {len(arrivals[arguments.clock])} registers, "
                             f"mean latency {mean:.1f} ps, skew {high - low:.1f} ps")
                details[label].update(latency_mean_ps=mean, skew_ps=high - low)
    result.finish(arguments.out, arguments.name, figures, True, notes, details)


def pairs(entries, what):
    table = {}
    for entry in entries:
        if "=" not in entry:
            raise TimingError(f"{what} '{entry}' is not NAME=VALUE")
        name, value = entry.split("=", 1)
        table[name] = value
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("clock", "flat"))
    parser.add_argument("--name", required=True)
    parser.add_argument("--layout-command", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC[,SDC]")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIB LIB ...")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=SPEF of every block instance")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-latency-ps", type=float)
    parser.add_argument("--mean-latency-ps", type=float)
    parser.add_argument("--latency-tolerance-ps", type=float, default=0.0)
    parser.add_argument("--max-skew-ps", type=float, default=float("inf"))
    parser.add_argument("--bank", action="append", default=[], help="NAME=INSTANCE PREFIX")
    parser.add_argument("--max-bank-spread-ps", type=float, default=float("inf"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    arguments.sdc = {mode: sdc.split(",") for mode, sdc in pairs(arguments.mode, "mode").items()}
    arguments.modes = list(arguments.sdc)
    arguments.libs = pairs(arguments.libs, "libs")
    arguments.corners = list(arguments.libs)
    arguments.spef = pairs(arguments.spef, "spef")
    arguments.block_spef = pairs(arguments.block_spef, "block spef")
    for corner in arguments.corners:
        if corner not in arguments.spef or (arguments.block_instance and corner not in arguments.block_spef):
            raise TimingError(f"corner {corner} has no parasitics")
    if arguments.check == "clock":
        clock(arguments)
    else:
        flat(arguments)


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    name = sys.argv[sys.argv.index("--name") + 1] if "--name" in sys.argv else "level_timing"
    result.run(main, lambda: out, name)
