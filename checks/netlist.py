import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "attribute"):
            result.append((kind, match.group(), position))
        position = match.end()
    return result


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (["x"] * 4 if digit == "x" else ["z"] * 4 if digit == "z"
                                               else list(format(int(digit, 16), "04b")))]
    elif base == "d":
        value = int(digits)
        bits = list(format(value, "b"))
    else:
        raise NetlistError(f"constant {text} is not binary, hex or decimal")
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins                      # pin name -> list of bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}                       # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}                      # every declared net -> (msb, lsb) or None
        self.instances = []
        self.assigns = []                     # (left bit, right bit)

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name not in self.widths:
            return [name]
        width = self.widths[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path
        self.text = text

    def where(self):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def identifier(self):
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.where()}: expected a name, found '{self.peek()}'")
        return self.take()

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bit nets of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.items[self.index][0]
        if kind == "number":
            return [f"1'b{bit}" for bit in constant_bits(self.take())]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            module.widths[name] = width
            if keyword in DIRECTIONS:
                module.ports[name] = (keyword, *(width or (None, None)))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.where()}: parameterised instance of {cell}")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name.lstrip("\\"), pins))

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    raise NetlistError(f"{self.where()}: ANSI port lists are not read")
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.where()}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, self.identifier())
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            raise NetlistError(f"{self.path}: module {module.name} declares no direction for {missing[:3]}")
        return module


def read(paths):
    """Every module of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(text, path)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{parser.where()}: expected 'module', found '{parser.peek()}'")
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules


class Connectivity:
    """Drivers and loads of every bit net of one flat module, with assigns resolved."""

    def __init__(self, module, library, macros=()):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}                      # net -> (instance, pin) or ("port", name)
        self.loads = {}                       # net -> [(instance, pin)]
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        self.unknown_cells = set()
        for instance in module.instances:
            if instance.cell in macros:
                directions = macros[instance.cell]
            elif instance.cell in library:
                directions = library.cell(instance.cell).pins
            else:
                if instance.pins:
                    self.unknown_cells.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for index, net in enumerate(nets):
                    net = self.resolve(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction in ("output", "inout"):
                        if net in self.driver and not net.startswith("1'b"):
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        if self.unknown_cells:
            raise NetlistError(f"cells without Liberty: {sorted(self.unknown_cells)[:5]}")

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop at {net}")
        return net
