import gzip
import re

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def closing_braces(text):
    """Map the position of every '{' to its matching '}'."""
    stack = []
    matches = {}
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        elif not stack:
            raise LibertyError(f"unbalanced '}}' at offset {match.start()}")
        else:
            matches[stack.pop()] = match.start()
    if stack:
        raise LibertyError("unbalanced '{'")
    return matches


class Group:
    def __init__(self, kind, args, text, start, end, braces):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.children = []
        self.attributes = {}
        position = start
        flat = []
        while True:
            match = GROUP.search(text, position, end)
            if not match:
                flat.append(text[position:end])
                break
            opening = match.end() - 1
            closing = braces[opening]
            flat.append(text[position:match.start()])
            self.children.append((match.group(1), match.group(2), opening + 1, closing))
            position = closing + 1
        for name, value in ATTRIBUTE.findall("".join(flat)):
            self.attributes[name] = value.strip().strip('"')
        self._text = text
        self._braces = braces

    def groups(self, kind):
        for child_kind, args, start, end in self.children:
            if child_kind == kind:
                yield Group(child_kind, args, self._text, start, end, self._braces)


class Cell:
    """What the checks need of one cell: pins, functions and state."""

    def __init__(self, name, group):
        self.name = name
        self.area = float(group.attributes.get("area", "0"))
        self.clock_gating = group.attributes.get("clock_gating_integrated_cell")
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        for pin in group.groups("pin"):
            pin_name = pin.args[0]
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise LibertyError(f"{name}/{pin_name}: direction '{direction}'")
            self.pins[pin_name] = direction
            if "function" in pin.attributes:
                self.functions[pin_name] = pin.attributes["function"]
            if pin.attributes.get("clock") == "true" or "clock_gate_clock_pin" in pin.attributes:
                self.clock_pins.add(pin_name)
        self.flops = [self._state(flop, ("clocked_on", "next_state")) for flop in group.groups("ff")]
        self.latches = [self._state(latch, ("enable", "data_in")) for latch in group.groups("latch")]
        self.has_statetable = any(True for _ in group.groups("statetable"))

    def _state(self, group, required):
        for key in required:
            if key not in group.attributes:
                raise LibertyError(f"{self.name}: {group.kind} without {key}")
        state = dict(group.attributes)
        state["names"] = group.args
        return state

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    @property
    def is_sequential(self):
        return bool(self.flops or self.latches or self.has_statetable or self.clock_gating)

    @property
    def is_flop(self):
        return bool(self.flops)

    @property
    def is_clock_gate(self):
        return bool(self.clock_gating)

    def flop_clock(self):
        """The clock pin of a flop and whether it is taken on the rising edge."""
        clocked_on = self.flops[0]["clocked_on"].replace(" ", "")
        if re.fullmatch(r"\w+", clocked_on):
            return clocked_on, True
        if re.fullmatch(r"!\w+", clocked_on):
            return clocked_on[1:], False
        raise LibertyError(f"{self.name}: clocked_on '{clocked_on}' is not a single pin")

    def follower(self):
        """For a one-input buffer or inverter: (input pin, output pin, inverts)."""
        if self.is_sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin_in, pin_out = self.inputs[0], self.outputs[0]
        function = self.functions.get(pin_out, "").replace(" ", "")
        if function.strip("()") == pin_in:
            return pin_in, pin_out, False
        if function.strip("()") in (f"!{pin_in}", f"{pin_in}'"):
            return pin_in, pin_out, True
        return None


class Library:
    """Cells of several Liberty files. A cell named twice keeps its first reading."""

    def __init__(self, paths):
        if not paths:
            raise LibertyError("no Liberty file given")
        self._sources = {}
        for path in paths:
            text = read_text(path)
            for match in CELL.finditer(text):
                self._sources.setdefault(match.group(1), (path, text, match.end() - 1))
        self._cells = {}
        self._braces = {}

    def __contains__(self, name):
        return name in self._sources

    def source(self, name):
        """The Liberty file that defines a cell."""
        return self._sources[name][0]

    def cell(self, name):
        if name not in self._cells:
            if name not in self._sources:
                raise LibertyError(f"cell {name} is in no Liberty file given")
            path, text, opening = self._sources[name]
            if path not in self._braces:
                self._braces[path] = closing_braces(text)
            braces = self._braces[path]
            group = Group("cell", name, text, opening + 1, braces[opening], braces)
            self._cells[name] = Cell(name, group)
        return self._cells[name]
