import argparse
import re
import sys
from pathlib import Path

from tile import INPUTS, OUTPUTS, expected_outputs

INPUT_DIGITS = (sum(width for _, width in INPUTS) + 3) // 4
EXPECT_DIGITS = (1 + sum(width for _, width in OUTPUTS) + 3) // 4
MAX_LINES = 4096


class TraceError(Exception):
    pass


def read_ports(folder):
    path = folder / "ports.txt"
    if not path.exists():
        raise TraceError(f"{path} is missing")
    inputs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(in|out) (\w+) (\d+)", line)
        if not match:
            raise TraceError(f"{path}:{number}: cannot read '{line}'")
        if match.group(1) == "in":
            inputs.append((match.group(2), int(match.group(3))))
    if tuple(inputs) != INPUTS:
        raise TraceError(f"{path}: the recorded inputs differ from the model's tile ports")


def read_inputs(path):
    """Recorded input words. Bits that were still unknown before the top's reset registers loaded are driven as 0."""
    if not path.exists():
        raise TraceError(f"{path} is missing")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.fullmatch(r"[0-9a-fA-FxXzZ]+", line):
            raise TraceError(f"{path}:{number}: not a hex word")
        words.append(int(re.sub(r"[xXzZ]", "0", line), 16))
    if not words:
        raise TraceError(f"{path} is empty")
    if len(words) > MAX_LINES:
        raise TraceError(f"{path} has {len(words)} lines, the bench takes {MAX_LINES}")
    return words


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="tile port traces with the model's expected outputs")
    parser.add_argument("--records", type=Path, required=True, help="folder of recorded runs of the block's bench")
    parser.add_argument("--test", required=True, help="block bench run")
    parser.add_argument("--tiles", type=int, nargs="+", required=True, help="tile positions")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    record = arguments.records / arguments.test
    out = arguments.out
    try:
        read_ports(record)
        out.mkdir(parents=True, exist_ok=True)
        lengths = set()
        for tile in arguments.tiles:
            words = read_inputs(record / f"tile_{tile}_in.hex")
            lengths.add(len(words))
            write_words(out / f"tile_{tile}_in.hex", words, INPUT_DIGITS)
            write_words(out / f"tile_{tile}_expect.hex", expected_outputs(words), EXPECT_DIGITS)
        if len(lengths) != 1:
            raise TraceError(f"{record}: the tiles' records differ in length")
        write_words(out / "tiles.hex", [len(arguments.tiles)] + arguments.tiles, 8)
        write_words(out / "len.hex", [lengths.pop()], 8)
    except TraceError as error:
        print(f"tile_traces: {error}", file=sys.stderr)
        return 1
    print(f"tile_traces: {arguments.test}, tiles {' '.join(map(str, arguments.tiles))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
