import re

NET_OPTIONS = {
    "USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHAPE", "STYLE",
    "ORIGINAL", "PATTERN", "ESTCAP", "SUBNET", "XTALK", "SHIELDNET", "VPIN", "FREQUENCY",
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
OPTION = r"\s+\+\s+(?:SOURCE\s+\w+|WEIGHT\s+\d+|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}|REGION\s+\S+|PROPERTY\s+\S+\s+\S+|EEQMASTER\s+\S+)"
COMPONENT = re.compile(
    rf"^\s*-\s+(\S+)\s+(\S+)(?:{OPTION})*"
    r"(?:\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|\s+\+\s+UNPLACED)?"
    rf"(?:{OPTION})*\s*;\s*$",
    re.S,
)
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);\s*$", re.S)
READ = ("COMPONENTS", "PINS", "NETS")


class LayoutError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.directions = {}
        self.uses = {}


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_nets = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif pin and words[0] == "USE":
                    macro.uses[pin] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def statements(path):
    with open(path) as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                yield "UNITS", int(words[3].rstrip(";")), []
            if not (words and words[0] in READ and len(words) >= 3 and words[2] == ";"):
                continue
            section = words[0]
            declared = int(words[1])
            found = []
            text = []
            start = None
            for line in stream:
                number += 1
                if line.startswith("END " + section):
                    if "".join(text).strip():
                        raise LayoutError(f"{path}:{number}: {section} ends inside a statement")
                    break
                if start is None and line.strip():
                    start = number
                text.append(line)
                if line.rstrip().endswith(";"):
                    found.append((start, "".join(text)))
                    text = []
                    start = None
            else:
                raise LayoutError(f"{path}: no END {section}")
            yield section, declared, found


def read_def(path):
    design = Design()
    seen = set()
    for section, declared, found in statements(path):
        seen.add(section)
        if section == "UNITS":
            design.units = declared
            continue
        if len(found) != declared:
            raise LayoutError(f"{path}: {section} declares {declared} entries and holds {len(found)}")
        for line, text in found:
            if section == "COMPONENTS":
                read_component(design, path, line, text)
            elif section == "PINS":
                read_pin(design, path, line, text)
            else:
                read_net(design, path, line, text)
    missing = [section for section in ("UNITS",) + READ if section not in seen]
    if missing:
        raise LayoutError(f"{path}: no {' or '.join(missing)} section")
    return design


def read_component(design, path, line, text):
    match = COMPONENT.match(text)
    if not match or (match.group(6) and match.group(6) not in ORIENTS):
        raise LayoutError(f"{path}:{line}: cannot read component {text.strip()[:100]!r}")
    name, master, status, x, y, orient = match.groups()
    name = unescape(name)
    if name in design.components:
        raise LayoutError(f"{path}:{line}: component {name} appears twice")
    design.components[name] = Component(name, master, status or "UNPLACED", int(x) if x else None, int(y) if y else None, orient)


def read_pin(design, path, line, text):
    match = PIN.match(text)
    if not match:
        raise LayoutError(f"{path}:{line}: cannot read pin {text.strip()[:100]!r}")
    name, net, rest = match.groups()
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    design.pins[unescape(name)] = (unescape(net), direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")


def read_net(design, path, line, text):
    words = text.replace(";", " ; ").split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise LayoutError(f"{path}:{line}: cannot read net {text.strip()[:100]!r}")
    name = unescape(words[1])
    connections = []
    index = 2
    while words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] not in (")", "+"):
            raise LayoutError(f"{path}:{line}: cannot read a connection of net {name}")
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
        if words[index - 1] == "+":
            if words[index:index + 2] != ["SYNTHESIZED", ")"]:
                raise LayoutError(f"{path}:{line}: cannot read a connection of net {name}")
            index += 2
    if words[index] != ";" and (words[index] != "+" or words[index + 1] not in NET_OPTIONS):
        raise LayoutError(f"{path}:{line}: cannot read net {name} at {' '.join(words[index:index + 4])!r}")
    if name in design.nets:
        raise LayoutError(f"{path}:{line}: net {name} appears twice")
    design.nets[name] = connections
    for connection in connections:
        if connection in design.pin_nets and connection[0] != "PIN":
            raise LayoutError(f"{path}:{line}: {'/'.join(connection)} is on nets {design.pin_nets[connection]} and {name}")
        design.pin_nets[connection] = name
