#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

import replay
import result

RUNS = ("workload", "half", "idle")
TILES = 16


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


def report_total(entry):
    return 1000.0 * float(entry["Total"]["total"])


def judged_reports(path):
    """Power reports given directly: for each run, one report or a list of one a tile.

    A block's reports hold the tiles' under "tiles" and the top's own cells' under "top".
    """
    with open(path) as handle:
        reports = json.load(handle)
    if "tiles" in reports:
        tiles = {run: [report_total(entry) for entry in reports["tiles"][run]] for run in RUNS}
        top = {run: report_total(reports["top"][run]) for run in RUNS}
        return block_power(tiles, top)
    power = {}
    for run in RUNS:
        entries = reports[run] if isinstance(reports[run], list) else [reports[run]]
        power[run] = [report_total(entry) for entry in entries]
    if len({len(values) for values in power.values()}) != 1:
        raise RuntimeError(f"{path}: the runs have reports of different numbers of tiles")
    return power


def instance_totals(entries):
    """Power in mW of each instance of a report by instance."""
    totals = {entry["name"]: 1000.0 * float(entry["total"]) for entry in entries}
    if len(totals) != len(entries):
        raise RuntimeError("a report by instance names one instance twice")
    return totals


def block_power(tiles, top):
    """The sixteen tiles' and the top's own power of each run, in one list with the top last."""
    for run in RUNS:
        if len(tiles[run]) != TILES:
            raise RuntimeError(f"{run}: power of {len(tiles[run])} tiles, the block has {TILES}")
    return {run: tiles[run] + [top[run]] for run in RUNS}


def replay_all(arguments, files, module):
    """Every tile's replay of every run, arguments.jobs of them side by side, as label and SAIF pairs."""
    jobs = []
    for run in RUNS:
        for tile in range(arguments.tiles):
            record = replay.Record(os.path.join(arguments.records, run), tile)
            record.check_ports(module)
            last = len(record.rows) - 1
            first = last - arguments.window + 1
            if first < record.release() + replay.SETTLE:
                raise replay.ReplayError(f"{run}: {arguments.window} cycles reach back into reset")
            jobs.append((f"{run}_{tile}", record, first, last))

    def one(job):
        label, record, first, last = job
        saif = os.path.abspath(os.path.join(arguments.work, f"{label}.saif"))
        if os.path.exists(saif):
            os.remove(saif)
        verdict = replay.replay(arguments.replay_command, files, record, first, last, saif,
                                os.path.join(arguments.work, f"{label}.log"))
        return label, saif, verdict[0]

    activity = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(one, job) for job in jobs]
        try:
            for future in futures:
                label, saif, verdict = future.result()
                print(f"{label}: {verdict}", flush=True)
                activity += [label, saif]
        except BaseException:
            for future in futures:
                future.cancel()
            raise
    return activity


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
    activity = replay_all(arguments, files, module)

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
                power[run].append(report_total(json.load(handle)))

    return power


def bench_activity(arguments):
    """The bench's own runs on the top's netlist, as label and SAIF pairs over the last cycles of each."""
    activity = []
    for run in RUNS:
        with open(os.path.join(arguments.cases, run, "len.hex")) as handle:
            cycles = int(handle.readline(), 16)
        if cycles <= arguments.window + 64:
            raise RuntimeError(f"{run} has {cycles} cycles, too few for a window of {arguments.window}")
        saif = os.path.abspath(os.path.join(arguments.work, f"{run}.saif"))
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(arguments.work, f"{run}.log")
        values = {"test": run, "activity": saif, "from_ps": (cycles - arguments.window) * replay.PERIOD_PS}
        words = [word.format(**values) for word in shlex.split(arguments.bench_command)]
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
        with open(log) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("- ")]
        if status != 0 or not lines or lines[-1] != "BENCH PASS" or not os.path.exists(saif):
            raise RuntimeError(f"the bench's {run} run failed on the netlist, see {log}")
        print(f"{run}: BENCH PASS", flush=True)
        activity += [run, saif]
    return activity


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
    activity = bench_activity(arguments)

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
            power[run] = [report_total(json.load(handle))]
    return power


def measure_top_own(arguments):
    """The top's own cells, on activity of the bench with the tiles as RTL.

    The tiles' routed netlists replay the same runs with every output compared,
    so the top's cells see the same values at the tile pins as with those
    netlists. In the power session a tile is its typical Liberty view, and its
    instances are reported apart and taken off the total. The view has no
    power tables, so they hold only the switching of the top's nets that the
    tiles drive, which is returned as well.
    """
    for option in ("netlist", "bench_command", "layout_command", "power_script", "sdc", "spef", "block_lib",
                   "work", "cases"):
        if not getattr(arguments, option):
            raise ValueError(f"the top's own measurement needs --{option.replace('_', '-')}")
    for path in arguments.netlist + [arguments.spef, arguments.sdc, arguments.block_lib]:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    os.makedirs(arguments.work, exist_ok=True)
    activity = bench_activity(arguments)

    environment = {"CHECK_LIBS": " ".join(arguments.lib + [arguments.block_lib]),
                   "CHECK_NETLIST": " ".join(arguments.netlist), "CHECK_TOP": arguments.top,
                   "CHECK_SDC": arguments.sdc, "CHECK_SPEF": arguments.spef, "CHECK_ACTIVITY": " ".join(activity),
                   "CHECK_SCOPE": arguments.scope, "CHECK_APART": arguments.block_cell,
                   "CHECK_OUT_DIR": os.path.abspath(arguments.work)}
    unannotated = power_session(arguments.layout_command, arguments.power_script, environment,
                                os.path.join(arguments.work, "power.log"))
    if len(unannotated) != len(RUNS) or any(unannotated):
        raise RuntimeError(f"activity annotation incomplete: {unannotated}")
    power = {}
    apart_power = {}
    for run in RUNS:
        with open(os.path.join(arguments.work, f"power_{run}.json")) as handle:
            total = report_total(json.load(handle))
        with open(os.path.join(arguments.work, f"power_{run}_apart.json")) as handle:
            apart = instance_totals(json.load(handle))
        if len(apart) != TILES:
            raise RuntimeError(f"{run}: {len(apart)} instances of {arguments.block_cell} in the top, not {TILES}")
        apart_power[run] = sum(apart.values())
        power[run] = total - apart_power[run]
    return power, apart_power


def measure_block(arguments):
    """The sixteen tiles' replays and the top's own cells, each level in a folder of its own."""
    for option in ("tile_netlist", "tile_sdc", "tile_spef", "work"):
        if not getattr(arguments, option):
            raise ValueError(f"the block's measurement needs --{option.replace('_', '-')}")
    tiles = argparse.Namespace(**vars(arguments))
    tiles.netlist, tiles.sdc, tiles.spef = arguments.tile_netlist, arguments.tile_sdc, arguments.tile_spef
    tiles.top, tiles.tiles = arguments.block_cell, TILES
    tiles.work = os.path.join(arguments.work, "tiles")
    top = argparse.Namespace(**vars(arguments))
    top.work = os.path.join(arguments.work, "top")
    own, boundary = measure_top_own(top)
    return block_power(measure(tiles), own), boundary


def ratios(power):
    """Half-rate and idle power against full load, in percent, of the sums over the given parts."""
    total = {run: sum(values) for run, values in power.items()}
    if total["workload"] <= 0:
        raise RuntimeError("no power under full load")
    return total, 100.0 * total["half"] / total["workload"], 100.0 * total["idle"] / total["workload"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", help="folder with one record folder per run")
    parser.add_argument("--reports", help="power reports to judge in place of a measurement")
    parser.add_argument("--tiles", type=int, default=TILES)
    parser.add_argument("--jobs", type=int, default=1, help="replays side by side")
    parser.add_argument("--level", choices=("tile", "top", "block"), default="tile")
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--bench-command", help="the bench on the top's netlist, for --level top or block")
    parser.add_argument("--cases", help="folder of the bench's cases, for --level top or block")
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--block-spef")
    parser.add_argument("--block-lib", help="the tile's Liberty view at the corner, for --level block")
    parser.add_argument("--block-cell", default="longan_tile")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-sdc")
    parser.add_argument("--tile-spef")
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

    boundary = None
    if arguments.reports:
        power = judged_reports(arguments.reports)
        arguments.tiles = TILES if arguments.level == "block" else len(power["workload"])
    elif arguments.level == "block":
        power, boundary = measure_block(arguments)
    elif arguments.level == "top":
        power = measure_top(arguments)
        arguments.tiles = TILES
    else:
        arguments.netlist = arguments.netlist[0] if arguments.netlist else None
        power = measure(arguments)

    # RATIOS
    total, half_pct, idle_pct = ratios(power)
    figures = [
        ("idle_to_full_pct", round(idle_pct, 2), "%", f"<= {arguments.idle_max_pct}",
         idle_pct <= arguments.idle_max_pct),
        ("half_to_full_pct", round(half_pct, 2), "%", f"<= {arguments.half_max_pct}",
         half_pct <= arguments.half_max_pct),
    ]
    name = f"power_ratio_{arguments.level}"
    parts = f"{arguments.tiles} tiles" + (" and the top's own cells" if arguments.level == "block" else "")
    notes = [f"{arguments.level} level, {parts}, last {arguments.window} cycles of each run, typical corner",
             "standard-cell power in mW: " + ", ".join(f"{run} {total[run]:.2f}" for run in RUNS)]
    details = {"power_mw": power}
    if arguments.level == "tile":
        notes.append("tile 0 alone: " + ", ".join(f"{run} {power[run][0]:.3f}" for run in RUNS))

    # The block's list holds the sixteen tiles and then the top's own cells
    if arguments.level == "block":
        parts = {"tiles": {run: power[run][:-1] for run in RUNS}, "top": {run: power[run][-1:] for run in RUNS}}
        for label, part in parts.items():
            part_total, part_half, part_idle = ratios(part)
            notes.append(f"{label}: " + ", ".join(f"{run} {part_total[run]:.2f}" for run in RUNS)
                         + f" mW, half {part_half:.2f}%, idle {part_idle:.2f}%")
        each = [ratios({run: [power[run][tile]] for run in RUNS}) for tile in range(TILES)]
        details["tile_pct"] = [{"half": round(half, 2), "idle": round(idle, 2)} for _, half, idle in each]
        if boundary is not None:
            details["tile_driven_nets_mw"] = boundary
            notes.append("left out, the top's nets driven by tile pins, which the replays load with the tile SDC's "
                         "port load: " + ", ".join(f"{run} {boundary[run]:.2f}" for run in RUNS) + " mW")
        for run_index, label in ((1, "half"), (2, "idle")):
            values = [entry[run_index] for entry in each]
            notes.append(f"per tile, {label}: {min(values):.2f}% (tile {values.index(min(values))}) "
                         f"to {max(values):.2f}% (tile {values.index(max(values))})")
    result.finish(arguments.out, name, figures, True, notes, details)


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    level = sys.argv[sys.argv.index("--level") + 1] if "--level" in sys.argv[:-1] else "tile"
    name = f"power_ratio_{level}"
    result.run(main, lambda: out, name)
