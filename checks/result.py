import json
import os
import sys
import traceback


def write(path, record):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(path + ".new", path)


def finish(path, name, figures, passed, notes=(), details=None):
    """Write the record, print its lines and exit 0 on a pass, 1 otherwise.

    figures is a list of (label, value, unit, limit text, passed) rows.
    """
    record = {
        "check": name,
        "pass": bool(passed) and all(row[4] for row in figures) and bool(figures),
        "figures": [
            {"name": label, "value": value, "unit": unit, "limit": limit, "pass": bool(ok)}
            for label, value, unit, limit, ok in figures
        ],
        "notes": list(notes),
    }
    if details is not None:
        record["details"] = details
    if not figures:
        record["notes"].append("no figure was measured")
    if path:
        write(path, record)
    for label, value, unit, limit, ok in figures:
        shown = f"{value:.4g}" if isinstance(value, float) else str(value)
        print(f"{'PASS' if ok else 'FAIL'} {name} {label} {shown}{(' ' + unit) if unit else ''} (limit {limit})")
    for note in record["notes"]:
        print(f"note: {note}")
    print(f"{name}: {'PASS' if record['pass'] else 'FAIL'}")
    sys.exit(0 if record["pass"] else 1)


def run(main, path_of, name):
    """Run main(); any exception is a failed check with its reason recorded."""
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        reason = f"{type(error).__name__}: {error}"
        print(f"{name}: cannot run: {reason}", file=sys.stderr)
        if os.environ.get("CHECK_TRACE"):
            traceback.print_exc()
        path = path_of()
        if path:
            write(path, {"check": name, "pass": False, "figures": [], "notes": [f"cannot run: {reason}"]})
        print(f"{name}: FAIL")
        sys.exit(2)
