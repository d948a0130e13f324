#!/usr/bin/env python3

import argparse
import re
import sys

import result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--done", required=True, help="the line that ends a complete run")
    parser.add_argument("--detail", default="", help="prefix of lines to keep as notes")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        lines = handle.read().splitlines()
    if arguments.done not in lines:
        raise RuntimeError(f"{arguments.log} does not end with '{arguments.done}'")
    values = [float(match.group(1)) for line in lines
              for match in [re.fullmatch(rf"FIGURE {re.escape(arguments.figure)} (-?[\d.]+)", line)] if match]
    if len(values) != 1:
        raise RuntimeError(f"{arguments.log} gives {arguments.figure} {len(values)} times")
    value = values[0]
    notes = [line for line in lines if arguments.detail and line.startswith(arguments.detail)][:20]
    result.finish(arguments.out, arguments.name,
                  [(arguments.figure, value, "", f"<= {arguments.max:g}", value <= arguments.max)], True, notes)


if __name__ == "__main__":
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else None
    name = sys.argv[sys.argv.index("--name") + 1] if "--name" in sys.argv else "sim_figures"
    result.run(main, lambda: out, name)
