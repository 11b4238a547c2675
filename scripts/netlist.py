import gzip
import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.nets = set()


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def until(self, stop):
        taken = []
        while self.peek() != stop:
            taken.append(self.take())
        self.take(stop)
        return taken


def bits_of(name, module):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expression(reader, module):
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression(reader, module))
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    value = reader.take()
    if re.match(r"\d*'", value):
        binary = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)$", value)
        if not binary:
            raise NetlistError(f"constant {value} is not binary")
        size, digits = binary.groups()
        digits = digits.replace("_", "")
        if size:
            digits = digits.rjust(int(size), "0")[-int(size):]
        return [f"1'b{digit}" for digit in digits]
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{value}[{msb}]"]
    return bits_of(value, module)


def declaration(reader, module, kind):
    width = None
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        reader.take(":")
        lsb = int(reader.take())
        reader.take("]")
        width = (msb, lsb)
    while True:
        name = reader.take()
        if width is not None:
            module.widths[name] = width
        if kind in DIRECTIONS:
            module.directions[name] = kind
        module.nets.add(name)
        if reader.peek() == ",":
            reader.take(",")
            continue
        reader.take(";")
        return


def instance(reader, module, cell):
    name = reader.take()
    if name == "#":
        raise NetlistError(f"parameters on {cell} are not expected in a netlist")
    reader.take("(")
    pins = {}
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        if reader.peek() == ")":
            bits = []
        else:
            bits = expression(reader, module)
        reader.take(")")
        pins[pin] = bits
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    if name in module.instances:
        raise NetlistError(f"instance {name} appears twice in {module.name}")
    module.instances[name] = (cell, pins)


def parse(text):
    reader = Reader(text)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        if reader.peek() == "(":
            reader.take("(")
            module.ports = [item for item in reader.until(")") if item != ","]
        reader.take(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                declaration(reader, module, word)
            elif word == "assign":
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif reader.peek() is not None and re.match(r"[A-Za-z_\\]", word):
                instance(reader, module, word)
            else:
                raise NetlistError(f"unexpected {word!r} in module {module.name}")
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            for name, module in parse(stream.read()).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
    return modules


def port_bits(module, port):
    return bits_of(port, module)


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
    return match.group(1) if match else None
