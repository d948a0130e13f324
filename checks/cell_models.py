#!/usr/bin/env python3

import argparse
import re
import sys

import liberty
import netlist

OPERAND_END = ("name", "const", ")")
OPERAND_START = ("name", "const", "(", "!")


def expression(text, cell):
    """A Liberty boolean function as a Verilog expression."""
    items = []
    for match in re.finditer(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))", text):
        name, const, symbol = match.groups()
        if name:
            items.append(("name", name))
        elif const:
            items.append(("const", f"1'b{const}"))
        elif symbol and symbol.strip():
            items.append((symbol, symbol))
    words = []
    previous = None
    for kind, value in items:
        if kind == "'":
            if not words:
                raise liberty.LibertyError(f"{cell}: function '{text}' cannot be read")
            words[-1] = f"~{words[-1]}"
            continue
        if previous in OPERAND_END and kind in OPERAND_START:
            words.append("&")
        if kind in ("name", "const", "(", ")"):
            words.append(value)
        elif kind == "!":
            words.append("~")
        elif kind in ("*", "&"):
            words.append("&")
        elif kind in ("+", "|"):
            words.append("|")
        elif kind == "^":
            words.append("^")
        else:
            raise liberty.LibertyError(f"{cell}: function '{text}' has '{value}'")
        previous = "name" if kind == "const" else kind
    if not words:
        raise liberty.LibertyError(f"{cell}: empty function")
    return " ".join(words)


def state_lines(cell, state, kind):
    first, second = state["names"][0], state["names"][1] if len(state["names"]) > 1 else None
    lines = [f"  reg {first};", "`ifdef RANDOM_START", f"  initial {first} = 1'($urandom);", "`endif"]
    if second:
        lines.append(f"  wire {second} = ~{first};")
    if kind == "ff":
        clocked = expression(state["clocked_on"], cell.name)
        lines.append(f"  wire clocked_on = {clocked};")
        next_state = expression(state["next_state"], cell.name)
        events = ["posedge clocked_on"]
        body = f"{first} <= {next_state};"
        for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if key in state:
                lines.append(f"  wire {key}_on = {expression(state[key], cell.name)};")
                events.append(f"posedge {key}_on")
                body = f"if ({key}_on) {first} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    else:
        enable = expression(state["enable"], cell.name)
        data = expression(state["data_in"], cell.name)
        lines.append(f"  always @* if ({enable}) {first} = {data};")
    return lines


def model(cell):
    pins = [pin for pin, direction in cell.pins.items() if direction != "internal"]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell.pins[pin]} wire {pin};")

    if cell.clock_gating:
        if cell.clock_gating != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise liberty.LibertyError(f"{cell.name}: clock gate of kind {cell.clock_gating} is not modelled")
        lines += ["  reg enable_latch;",
                  "`ifdef RANDOM_START", "  initial enable_latch = 1'($urandom);", "`endif",
                  "  always @* if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
    elif cell.has_statetable:
        raise liberty.LibertyError(f"{cell.name}: a state table without a clock gate is not modelled")
    else:
        for flop in cell.flops:
            lines += state_lines(cell, flop, "ff")
        for latch in cell.latches:
            lines += state_lines(cell, latch, "latch")
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise liberty.LibertyError(f"{cell.name}/{pin}: output without a function")
            lines.append(f"  assign {pin} = {expression(cell.functions[pin], cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[], help="modules defined elsewhere")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = liberty.Library(arguments.lib)
    modules = netlist.read(arguments.netlist)
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.cell, bool(instance.pins))
            used[instance.cell] |= bool(instance.pins)

    texts = ["`timescale 1ns/1ps"]
    for name in sorted(used):
        if name in modules or name in arguments.skip:
            continue
        if name in library:
            texts.append(model(library.cell(name)))
        elif not used[name]:
            texts.append(f"module {name} ();\nendmodule")
        else:
            raise liberty.LibertyError(f"cell {name} is connected but has no Liberty")
    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")
    print(f"{len(texts) - 1} cell models written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        sys.exit(2)
