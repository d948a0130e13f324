import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The block is timed with the tile's hand-off Liberty view of the same corner
LEVELS = {"longan_tile": [], "longan": ["longan_tile"]}
MODES = ("func", "shift")
TOLERANCE_PS = 1.0
FIGURE = re.compile(r"^((?:input|output)_\w+) (setup|hold) (none|-?\d+(?:\.\d+)?)$")


def session(command, script, env_extra, log):
    env = dict(os.environ, **env_extra)
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + [script], env=env, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    return status


def read_figures(path):
    """{(group, side): value or None}, or an error text."""
    if not path.exists():
        return f"{path} is missing"
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return f"{path} has no end line"
    for line in lines[:-1]:
        match = FIGURE.match(line)
        if not match:
            return f"{path}: can't parse '{line}'"
        group, side, value = match.groups()
        figures[(group, side)] = None if value == "none" else float(value)
    if not figures:
        return f"{path} holds no figures"
    return figures


def compare(label, reference, standalone):
    """Printed lines and the number of failures of one level, mode and corner."""
    lines = []
    failures = 0
    for name, figures in (("sourced", reference), ("standalone", standalone)):
        if isinstance(figures, str):
            lines.append(f"FAIL {label} {name}: {figures}")
            failures += 1
    if failures:
        return lines, failures
    for key in sorted(set(reference) | set(standalone)):
        group, side = key
        if key not in reference or key not in standalone:
            where = "sourced" if key not in reference else "standalone"
            lines.append(f"FAIL {label} {group} {side} missing in the {where} session")
            failures += 1
            continue
        before, after = reference[key], standalone[key]
        text = lambda value: "none" if value is None else f"{value:.3f}"
        if before is None or after is None:
            verdict = "ok" if before is after else "FAIL"
        else:
            verdict = "ok" if abs(before - after) <= TOLERANCE_PS else "FAIL"
        if verdict != "ok":
            failures += 1
        lines.append(f"{verdict:4} {label} {group:14} {side:5} {text(before):>10} {text(after):>10}")
    return lines, failures


def run_case(args, level, mode, corner, standalone_sdc, work):
    libs = args.libs[corner] + [str(args.handoff / block / f"{block}_{corner}.lib") for block in LEVELS[level]]
    common = {
        "CHECK_LIBS": " ".join(libs),
        "CHECK_NETLIST": str(args.handoff / level / f"{level}.v"),
        "CHECK_TOP": level,
        "CHECK_SPEF": str(args.handoff / level / f"{level}_{corner}.spef"),
    }
    label = f"{level} {mode} {corner}"
    stem = work / f"{level}_{mode}_{corner}"
    jobs = {
        "sourced": dict(common, CHECK_SDC=str(args.constraints / f"{level}_{mode}.sdc"), CHECK_SOURCED="1"),
        "standalone": dict(common, CHECK_SDC=str(standalone_sdc), CHECK_SOURCED="0"),
    }
    results = {}
    for name, env in jobs.items():
        out = Path(f"{stem}_{name}.txt")
        out.unlink(missing_ok=True)
        env["CHECK_OUT"] = str(out)
        results[name] = (env, out, Path(f"{stem}_{name}.log"))
    return label, results


def run_all(args, cases):
    """Failing lines and the number of failures, after printing every figure."""
    sessions = [(env, out, log) for _, results in cases for env, out, log in results.values()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda job: session(args.sta, args.script, job[0], job[2]), sessions))
    total = 0
    failed = []
    print(f"{'':4} {'level mode corner':22} {'group':14} {'side':5} {'sourced':>10} {'standalone':>10}")
    for label, results in cases:
        figures = {name: read_figures(out) for name, (_, out, _) in results.items()}
        lines, failures = compare(label, figures["sourced"], figures["standalone"])
        for name, (_, out, log) in results.items():
            if isinstance(figures[name], str) and log.exists():
                lines.extend("     " + line for line in log.read_text().splitlines()[-3:])
        print("\n".join(lines), flush=True)
        failed.extend(line for line in lines if line.startswith("FAIL"))
        total += failures
    return failed, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--libs", action="append", default=[], help="CORNER='LIB ...'")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", default="checks/handoff_sdc.tcl")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--level", action="append", choices=list(LEVELS), help="all levels when not given")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    args.libs = {corner: libs.split() for corner, libs in (item.split("=", 1) for item in args.libs)}
    if not args.libs:
        sys.exit("handoff_sdc: no corner's libraries given")
    if shutil.which(shlex.split(args.sta)[0]) is None:
        sys.exit(f"handoff_sdc: {args.sta} not found")
    args.work.mkdir(parents=True, exist_ok=True)

    if args.selftest:
        return selftest(args)

    cases = []
    for level in args.level or LEVELS:
        for mode in MODES:
            for corner in args.libs:
                sdc = args.handoff / level / f"{level}_{mode}_{corner}.sdc"
                cases.append(run_case(args, level, mode, corner, sdc, args.work))
    _, failures = run_all(args, cases)
    print(f"handoff_sdc: {len(cases)} cases, {failures} figures failed")
    return 1 if failures else 0


def selftest(args):
    """The tile's functional file at the first corner, once with its late
    clock arrival moved by 20 ps and once still sourcing the sign-off procedures. Both
    must fail, the first on setup figures alone."""
    corner = next(iter(args.libs))
    level, mode = "longan_tile", "func"
    good = args.handoff / level / f"{level}_{mode}_{corner}.sdc"
    text = good.read_text()
    moved, count = re.subn(r"^(set clk_late )(-?[\d.]+)$",
                           lambda match: f"{match.group(1)}{float(match.group(2)) + 20:.3f}", text, flags=re.M)
    if count != 1:
        print(f"handoff_sdc selftest: no single 'set clk_late' line in {good}")
        return 1
    for name in ("moved", "sourcing"):
        (args.work / name).mkdir(exist_ok=True)
    moved_sdc = args.work / "moved" / good.name
    moved_sdc.write_text(moved)
    sourcing_sdc = args.constraints / f"{level}_{mode}.sdc"

    print("late arrival moved by 20 ps:")
    failed, _ = run_all(args, [run_case(args, level, mode, corner, moved_sdc, args.work / "moved")])
    caught_moved = bool(failed) and all(" setup " in line for line in failed)
    print("constraints that source the sign-off procedures:")
    failed, _ = run_all(args, [run_case(args, level, mode, corner, sourcing_sdc, args.work / "sourcing")])
    log = (args.work / "sourcing" / f"{level}_{mode}_{corner}_standalone.log").read_text()
    caught_sourcing = bool(failed) and "still sources a file" in log
    print(f"handoff_sdc selftest: moved arrival {'caught' if caught_moved else 'MISSED'}, "
          f"sourcing file {'caught' if caught_sourcing else 'MISSED'}")
    return 0 if caught_moved and caught_sourcing else 1


if __name__ == "__main__":
    sys.exit(main())
