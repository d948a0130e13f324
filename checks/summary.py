#!/usr/bin/env python3

import json
import os
import sys


def main():
    folder, names = sys.argv[1], sys.argv[2:]
    failed = 0
    for name in names:
        path = os.path.join(folder, f"{name}.json")
        if not os.path.exists(path):
            print(f"{name:24} MISSING")
            failed += 1
            continue
        with open(path) as handle:
            record = json.load(handle)
        figures = ", ".join(f"{figure['name']} {figure['value']}" for figure in record["figures"][:4])
        if not record["figures"]:
            figures = "; ".join(record["notes"])[:100]
        print(f"{name:24} {'PASS' if record['pass'] else 'FAIL'}  {figures}")
        failed += not record["pass"]
    print(f"own checks: {len(names) - failed} passed, {failed} failed or missing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
