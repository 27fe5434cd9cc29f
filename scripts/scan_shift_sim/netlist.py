"""Reading of the flat placed netlist and of the cell and macro models."""

import pathlib
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)

VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t)_(R|L|SL)$")


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"line {line}: unexpected text {text[position:position + 20]!r}")


def plain(name):
    """An escaped identifier without its backslash, as the layout tools print it."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """Ports, wires and instances of a single flat module.

    Nets are strings: a scalar or escaped name as written (escaped names keep their
    backslash), a bit of a bus as NAME[INDEX], a constant as written. A pin joined to a
    concatenation holds the list of its nets, most significant first.
    """

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.module = None
        self.ports = {}
        self.widths = {}
        self.wires = set()
        self.instances = {}
        self._read(list(tokens(self.path.read_text())))

    def _read(self, words):
        position = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                raise ParseError(f"expected {word!r}, found {words[position]!r} near token {position}")
            position += 1

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def upto(word):
            nonlocal position
            start = position
            while words[position] != word:
                position += 1
            position += 1
            return words[start:position - 1]

        def width():
            if words[position] != "[":
                return None
            take()
            high = int(take())
            expect(":")
            low = int(take())
            expect("]")
            return high, low

        def expression():
            word = take()
            if word == "{":
                nets = []
                while True:
                    part = expression()
                    nets.extend(part if isinstance(part, list) else [part])
                    if take() == "}":
                        return nets
            if word == ")":
                nonlocal position
                position -= 1
                return None
            if words[position] == "[":
                take()
                index = take()
                expect("]")
                return f"{word}[{index}]"
            return word

        expect("module")
        self.module = plain(take())
        upto(";")
        while position < len(words):
            word = take()
            if word == "endmodule":
                if position != len(words):
                    raise ParseError("more than one module")
                return
            if word in ("input", "output", "inout", "wire"):
                bits = width()
                for name in upto(";"):
                    if name == ",":
                        continue
                    if word == "wire":
                        self.wires.add(name)
                    else:
                        self.ports[name] = word
                    if bits:
                        self.widths[name] = bits
                continue
            cell = word
            name = take()
            expect("(")
            pins = {}
            while words[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = expression()
                expect(")")
                if words[position] == ",":
                    take()
            expect(")")
            expect(";")
            self.instances[plain(name)] = Instance(cell, plain(name), pins)
        raise ParseError("no endmodule")

    def bus(self, name):
        """Bits of a port from its lowest index up."""
        high, low = self.widths.get(name, (0, 0))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]


class Models:
    """Port directions of the kit's cell models and of the macro models."""

    def __init__(self, cell_files, macro_files):
        self.directions = {}
        self.files = {}
        for path in cell_files:
            self._read_cells(pathlib.Path(path))
        for path in macro_files:
            self._read_macro(pathlib.Path(path))

    def _read_cells(self, path):
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, _, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            self.directions.setdefault(name, directions)
            self.files.setdefault(name, path)

    def _read_macro(self, path):
        text = path.read_text()
        match = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            raise ParseError(f"{path}: no module header")
        directions = {}
        for declaration in re.finditer(r"\b(input|output)\b[^,]*?(\w+)\s*(?=,|$)", match.group(2), re.M):
            directions[declaration.group(2)] = declaration.group(1)
        self.directions[match.group(1)] = directions
        self.files[match.group(1)] = path

    def base(self, cell):
        """The kit's model that a cell of another threshold voltage shares."""
        if cell in self.directions:
            return cell
        match = VT_SUFFIX.match(cell)
        if match and f"{match.group(1)}_R" in self.directions:
            return f"{match.group(1)}_R"
        return None

    def outputs(self, cell):
        base = self.base(cell)
        return [port for port, direction in self.directions[base].items() if direction == "output"]


def drivers(netlist, models):
    """Net to (instance, pin) of the cell output that drives it."""
    driven = {}
    for instance in netlist.instances.values():
        if models.base(instance.cell) is None:
            continue
        for pin in models.outputs(instance.cell):
            nets = instance.pins.get(pin)
            for net in nets if isinstance(nets, list) else [nets]:
                if net is not None:
                    driven[net] = (instance, pin)
    return driven
