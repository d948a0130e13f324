#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

import replay
import result

RUNS = ("workload", "half", "idle")


def power_session(command, script, environment, log):
    env = dict(os.environ, **environment)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                env=env, check=False).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        raise RuntimeError(f"power analysis failed (exit {status}), see {log}")
    unannotated = [int(count) for count in re.findall(r"^unannotated\s+(\d+)", text, re.M)]
    return unannotated


def judged_reports(path):
    """Power reports given directly: for each run, one report or a list of one a tile."""
    with open(path) as handle:
        reports = json.load(handle)
    power = {}
    for run in RUNS:
        entries = reports[run] if isinstance(reports[run], list) else [reports[run]]
        power[run] = [1000.0 * float(entry["Total"]["total"]) for entry in entries]
    if len({len(values) for values in power.values()}) != 1:
        raise RuntimeError(f"{path}: the runs have reports of different numbers of tiles")
    return power


def measure(arguments):
    for option in ("records", "netlist", "package", "models", "bench", "replay_command", "layout_command",
                   "power_script", "sdc", "spef", "work"):
        if getattr(arguments, option) is None:
            raise ValueError(f"a measurement needs --{option.replace('_', '-')}")
    for path in (arguments.netlist, arguments.spef, arguments.sdc, arguments.models):
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    os.makedirs(arguments.work, exist_ok=True)
    module = replay.tile_module(arguments.netlist, arguments.top)
    files = replay.file_list(os.path.join(arguments.work, "replay.f"), arguments.package, arguments.models,
                             arguments.netlist, arguments.bench)

    # REPLAYS
    activity = []
    for run in RUNS:
        for tile in range(arguments.tiles):
            record = replay.Record(os.path.join(arguments.records, run), tile)
            record.check_ports(module)
            last = len(record.rows) - 1
            first = last - arguments.window + 1
            if first < record.release() + replay.SETTLE:
                raise replay.ReplayError(f"{run}: {arguments.window} cycles reach back into reset")
            label = f"{run}_{tile}"
            saif = os.path.join(arguments.work, f"{label}.saif")
            verdict = replay.replay(arguments.replay_command, files, record, first, last, saif,
                                    os.path.join(arguments.work, f"{label}.log"))
            print(f"{label}: {verdict[0]}")
            activity += [label, os.path.abspath(saif)]

    # POWER AT THE TYPICAL CORNER
    environment = {"CHECK_LIBS": " ".join(arguments.lib), "CHECK_NETLIST": arguments.netlist,
                   "CHECK_TOP": arguments.top, "CHECK_SDC": arguments.sdc, "CHECK_SPEF": arguments.spef,
                   "CHECK_ACTIVITY": " ".join(activity), "CHECK_SCOPE": "tile_replay_tb/dut",
                   "CHECK_OUT_DIR": os.path.abspath(arguments.work)}
    unannotated = power_session(arguments.layout_command, arguments.power_script, environment,
                                os.path.join(arguments.work, "power.log"))
    if len(unannotated) != len(activity) // 2 or any(unannotated):
        raise RuntimeError(f"activity annotation incomplete: {unannotated}")

    power = {run: [] for run in RUNS}
    for run in RUNS:
        for tile in range(arguments.tiles):
            with open(os.path.join(arguments.work, f"power_{run}_{tile}.json")) as handle:
                report = json.load(handle)
            power[run].append(1000.0 * float(report["Total"]["total"]))

    return power


def measure_top(arguments):
    """The bench itself on the top's netlist with every tile's, one run at a time."""
    for option in ("netlist", "bench_command", "layout_command", "power_script", "sdc", "spef", "block_spef",
                   "work", "cases"):
        if not getattr(arguments, option):
            raise ValueError(f"the top's measurement needs --{option.replace('_', '-')}")
    for path in arguments.netlist + [arguments.spef, arguments.block_spef, arguments.sdc]:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    os.makedirs(arguments.work, exist_ok=True)

    activity = []
    for run in RUNS:
        with open(os.path.join(arguments.cases, run, "len.hex")) as handle:
            cycles = int(handle.readline(), 16)
        if cycles <= arguments.window + 64:
            raise RuntimeError(f"{run} has {cycles} cycles, too few for a window of {arguments.window}")
        saif = os.path.abspath(os.path.join(arguments.work, f"{run}.saif"))
        log = os.path.join(arguments.work, f"{run}.log")
        values = {"test": run, "activity": saif, "from_ps": (cycles - arguments.window) * replay.PERIOD_PS}
        words = [word.format(**values) for word in shlex.split(arguments.bench_command)]
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
        with open(log) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("- ")]
        if status != 0 or not lines or lines[-1] != "BENCH PASS" or not os.path.exists(saif):
            raise RuntimeError(f"the bench's {run} run failed on the netlist, see {log}")
        activity += [run, saif]

    blocks = " ".join(f"{instance} {arguments.block_spef}" for instance in arguments.block_instance)
    environment = {"CHECK_LIBS": " ".join(arguments.lib), "CHECK_NETLIST": " ".join(arguments.netlist),
                   "CHECK_TOP": arguments.top, "CHECK_SDC": arguments.sdc, "CHECK_SPEF": arguments.spef,
                   "CHECK_BLOCK_SPEF": blocks, "CHECK_ACTIVITY": " ".join(activity),
                   "CHECK_SCOPE": arguments.scope, "CHECK_OUT_DIR": os.path.abspath(arguments.work)}
    unannotated = power_session(arguments.layout_command, arguments.power_script, environment,
                                os.path.join(arguments.work, "power.log"))
    if len(unannotated) != len(RUNS) or any(unannotated):
        raise RuntimeError(f"activity annotation incomplete: {unannotated}")
    power = {}
    for run in RUNS:
        with open(os.path.join(arguments.work, f"power_{run}.json")) as handle:
            power[run] = [1000.0 * float(json.load(handle)["Total"]["total"])]
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", help="folder with one record folder per run")
    parser.add_argument("--reports", help="power reports to judge in place of a measurement")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--bench-command", help="the bench on the top's netlist, for --level top")
    parser.add_argument("--cases", help="folder of the bench's cases, for --level top")
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--block-spef")
    parser.add_argument("--scope", default="longan_tb/dut")
    parser.add_argument("--top", default="longan_tile")
    parser.add_argument("--package")
    parser.add_argument("--models")
    parser.add_argument("--bench")
    parser.add_argument("--replay-command")
    parser.add_argument("--layout-command")
    parser.add_argument("--power-script")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc")
    parser.add_argument("--spef")
    parser.add_argument("--window", type=int, default=1024, help="cycles at the end of each run")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--half-max-pct", type=float, required=True)
    parser.add_argument("--work")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.reports:
        power = judged_reports(arguments.reports)
        arguments.tiles = len(power["workload"])
    elif arguments.level == "top":
        power = measure_top(arguments)
        arguments.tiles = 16
    else:
        arguments.netlist = arguments.netlist[0] if arguments.netlist else None
        power = measure(arguments)

    # RATIOS
    total = {run: sum(values) for run, values in power.items()}
    if total["workload"] <= 0:
        raise RuntimeError("no power under full load")
    idle_pct = 100.0 * total["idle"] / total["workload"]
    half_pct = 100.0 * total["half"] / total["workload"]
    figures = [
        ("idle_to_full_pct", round(idle_pct, 2), "%", f"<= {arguments.idle_max_pct}",
         idle_pct <= arguments.idle_max_pct),
        ("half_to_full_pct", round(half_pct, 2), "%", f"<= {arguments.half_max_pct}",
         half_pct <= arguments.half_max_pct),
    ]
    name = "power_ratio_top" if arguments.level == "top" else "power_ratio_tile"
    notes = [f"{arguments.level} level, {arguments.tiles} tiles, last {arguments.window} cycles of each run, typical corner",
             "standard-cell power in mW: " + ", ".join(f"{run} {total[run]:.2f}" for run in RUNS)]
    if arguments.level == "tile":
        notes.append("tile 0 alone: " + ", ".join(f"{run} {power[run][0]:.3f}" for run in RUNS))
    result.finish(arguments.out, name, figures, True, notes, {"power_mw": power})


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    level = sys.argv[sys.argv.index("--level") + 1] if "--level" in sys.argv[:-1] else "tile"
    name = f"power_ratio_{level}"
    result.run(main, lambda: out, name)
