import argparse
import gzip
import json
import random
import re
import sys
import tomllib
from pathlib import Path

import netlist

SPARE = re.compile(r"spare_g(\d+)_([a-z]+)(\d+)$")
SYNC = re.compile(r"spare_sync_(c2r|r2c)_stage(\d)$")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK")
WIDTH = 1024
EXHAUSTIVE = 12


class PatchError(Exception):
    pass


# liberty
# each cell's output functions, and its state polarity under scan enable low

def liberty_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "ONE", text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            cell = {"outputs": {}, "inputs": [], "state": None}
            for segment in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = segment[:segment.index(")")].strip().strip('"')
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if direction and direction.group(1) == "output" and function:
                    cell["outputs"][pin] = compile(liberty_expression(function.group(1)), name, "eval")
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", chunk)
            if flop:
                rule = re.search(r'next_state\s*:\s*"([^"]*)"', chunk).group(1)
                rule = compile(liberty_expression(rule), name, "eval")
                given = {pin: 0 for pin in cell["inputs"]}
                given["ONE"] = 1
                given["D"] = 1
                high = eval(rule, {}, given) & 1
                given["D"] = 0
                low = eval(rule, {}, given) & 1
                if (high, low) not in ((1, 0), (0, 1)):
                    raise PatchError(f"{name}: cannot tell the state's polarity from its next state")
                cell["state"] = (flop.group(1), flop.group(2), high == 1)
            cells[name] = cell
    return cells


# base netlist

class Base:
    def __init__(self, modules, cells, top):
        self.module = modules[top]
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.stems = {}
        for name, (cell, pins) in self.module.instances.items():
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in outputs:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
            if self.is_register(cell):
                self.stems[name.split("$")[0]] = name
        self.aliases = {}
        for left, right in self.module.assigns:
            self.aliases[left] = right
            self.loads.setdefault(right, []).append((None, left))

    def output_pins(self, cell):
        if cell in self.cells:
            return set(self.cells[cell]["outputs"])
        return set(OUTPUTS)

    def is_register(self, cell):
        return cell in self.cells and self.cells[cell]["state"] is not None

    def instance(self, name):
        if name in self.module.instances:
            return name
        if name in self.stems:
            return self.stems[name]
        raise PatchError(f"no instance or register {name} in the base")

    def pin_net(self, name, pin):
        inst = self.instance(name)
        bits = self.module.instances[inst][1].get(pin)
        if not bits:
            raise PatchError(f"{inst}/{pin} is not connected in the base")
        return bits[0]

    def port_net(self, name):
        if name.split("[")[0] not in self.module.directions:
            raise PatchError(f"no port {name}")
        return name

    def is_port(self, net):
        return net.split("[")[0] in self.module.directions


# simulation
# a found net must equal its expression on every pattern; the expression's registers and ports
# run through all their values where there are few of them, and every other source is random

class Signals:
    def __init__(self, base, width, seed):
        self.base = base
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.support = {}
        self.fixed = {}

    def source(self, key):
        if key not in self.support:
            self.support[key] = None
        return self.support[key] if self.support[key] is not None else 0

    def assign(self):
        keys = list(self.support)
        for index, key in enumerate(keys):
            if len(keys) <= EXHAUSTIVE:
                period = 1 << index
                block = ((1 << period) - 1) << period
                value = 0
                for start in range(0, self.width, 2 * period):
                    value |= block << start
                self.support[key] = value & self.mask
            else:
                self.support[key] = self.random.getrandbits(self.width)

    def state_net_values(self):
        values = {}
        for (kind, name), value in self.support.items():
            if kind == "port":
                values[name] = value
                continue
            inst = self.base.instance(name)
            cell, pins = self.base.module.instances[inst]
            first, second, positive = self.base.cells[cell]["state"]
            for pin, function in self.base.cells[cell]["outputs"].items():
                if pin in pins and pins[pin]:
                    state = {first: value if positive else ~value & self.mask}
                    state[second] = ~state[first] & self.mask
                    state["ONE"] = self.mask
                    values[pins[pin][0]] = eval(function, {}, state) & self.mask
        return values

    def simulate(self, held):
        values = self.state_net_values()
        for name, level in held.items():
            values[name] = self.mask if level else 0
        order = self.cone(list(values))
        for inst in order:
            cell, pins = self.base.module.instances[inst]
            library = self.base.cells[cell]
            given = {"ONE": self.mask}
            for pin in library["inputs"]:
                bits = pins.get(pin)
                net = bits[0] if bits else None
                if net is None or net.startswith("1'b"):
                    given[pin] = self.mask if net == "1'b1" else 0
                    continue
                if net not in values:
                    values[net] = self.random.getrandbits(self.width)
                given[pin] = values[net]
            for pin, function in library["outputs"].items():
                if pins.get(pin):
                    values[pins[pin][0]] = eval(function, {}, given) & self.mask
        for left, right in self.base.aliases.items():
            if right in values:
                values[left] = values[right]
        return values

    def cone(self, roots):
        seen = set()
        order = []
        pending = list(roots)
        members = set()
        while pending:
            net = pending.pop()
            net = self.base.aliases.get(net, net)
            for inst, _ in self.base.loads.get(net, []):
                if inst is None or inst in members:
                    continue
                cell = self.base.module.instances[inst][0]
                if cell not in self.base.cells or self.base.is_register(cell) or not self.base.cells[cell]["outputs"]:
                    continue
                members.add(inst)
                for bits in self.base.module.instances[inst][1].values():
                    for bit in bits:
                        if self.base.drivers.get(bit, (None,))[0] == inst:
                            pending.append(bit)

        def visit(inst):
            if inst in seen:
                return
            seen.add(inst)
            cell, pins = self.base.module.instances[inst]
            for pin in self.base.cells[cell]["inputs"]:
                for bit in pins.get(pin, []):
                    driver = self.base.drivers.get(bit)
                    if driver and driver[0] in members:
                        visit(driver[0])
            order.append(inst)

        sys.setrecursionlimit(100000)
        for inst in sorted(members):
            visit(inst)
        return order


class Expression:
    def __init__(self, signals):
        self.signals = signals

    def reg(self, name):
        return self.signals.source(("reg", name))

    def port(self, name):
        self.signals.base.port_net(name)
        return self.signals.source(("port", name))

    # carry into bit high of first + second over bits low to high - 1, second gated where given
    def carry(self, first, second, low, high, gate=None):
        carry = 0
        mask = self.signals.mask
        for bit in range(low, high):
            a = self.reg(f"{first}[{bit}]")
            b = self.reg(f"{second}[{bit}]")
            if gate is not None:
                b &= gate
            carry = (a & b | carry & (a ^ b)) & mask
        return carry

    def evaluate(self, text):
        namespace = {"reg": self.reg, "port": self.port, "carry": self.carry}
        return eval(text, {"__builtins__": {}}, namespace) & self.signals.mask


def find_nets(base, expression, held, seed):
    signals = Signals(base, WIDTH, seed)
    Expression(signals).evaluate(expression)
    width = max(WIDTH, 64 << len(signals.support)) if len(signals.support) <= EXHAUSTIVE else WIDTH
    signals = Signals(base, width, seed)
    Expression(signals).evaluate(expression)
    signals.assign()
    target = Expression(signals).evaluate(expression)
    values = signals.simulate(held)
    inverse = ~target & signals.mask
    same = sorted(net for net, value in values.items() if value == target)
    opposite = sorted(net for net, value in values.items() if value == inverse)

    # a port keeps its own buffer as its one load, so its buffered copies are taken instead
    if any(not base.is_port(net) for net in same):
        same = [net for net in same if not base.is_port(net)]
    return same, opposite, len(signals.support)


# layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def_places(path, sizes):
    places = {}
    masters = {}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in pattern.finditer(section):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        width, height = sizes.get(master, (0.0, 0.0))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name] = (x + width / 2, y + height / 2)
        masters[name] = master
    return places, masters


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# patch

class Patch:
    def __init__(self, path, base, plan, seed):
        data = tomllib.loads(Path(path).read_text())
        self.base = base
        self.held = {base.port_net(name): level for name, level in data.get("hold", {}).items()}
        self.cells = data.get("cell", [])
        self.rewires = data.get("rewire", [])
        self.found = {}
        self.plan = plan
        for key, expression in data.get("find", {}).items():
            same, opposite, support = find_nets(base, expression, self.held, seed)
            if not same:
                hint = f"; its complement is on {', '.join(opposite[:4])}" if opposite else ""
                raise PatchError(f"find {key}: no base net has this function of {support} sources{hint}")
            self.found[key] = same
        names = [cell["name"] for cell in self.cells]
        if len(set(names)) != len(names):
            raise PatchError("a patch cell name appears twice")

        # netlist readers refuse a cell and a wire of one name, and parasitics files take brackets for a bus
        nets = {text for cell in self.cells for text in cell["pins"].values()}
        for net in nets:
            if ":" not in net and "/" not in net and re.search(r"[\[\]]", net):
                raise PatchError(f"patch net {net} has brackets in its name")
        for name in names:
            if name in nets or name in base.drivers or name in base.loads:
                raise PatchError(f"patch cell {name} has the name of a net")

    def kind_master(self, kind):
        master_kind = "sync" if kind.startswith("sync_") else kind
        return self.plan["masters"][master_kind]

    def reference(self, text):
        # base nets as candidate lists, patch nets as ("new", name)
        if text.startswith("find:"):
            key = text[5:]
            if key not in self.found:
                raise PatchError(f"no find entry {key}")
            return ("base", self.found[key])
        if text.startswith("port:"):
            return ("base", [self.base.port_net(text[5:])])
        if "/" in text:
            name, pin = text.rsplit("/", 1)
            return ("base", [self.base.pin_net(name, pin)])
        return ("new", text)


def spare_kind(name):
    match = SPARE.match(name)
    if match:
        return match.group(2)
    match = SYNC.match(name)
    if match:
        return f"sync_{match.group(1)}"
    return None


def net_points(base, places, net):
    points = []
    for inst, _ in base.loads.get(net, []) + ([base.drivers[net]] if net in base.drivers else []):
        if inst in places:
            points.append(places[inst])
    return points


def map_patch(patch, base, places, masters):
    free = {}
    for name in places:
        kind = spare_kind(name)
        if kind is None or kind == "tie":
            continue
        if kind not in ("sync_c2r", "sync_r2c") and masters[name] != patch.kind_master(kind):
            raise PatchError(f"spare {name} is a {masters[name]}, not the plan's {kind}")
        free.setdefault(kind, []).append(name)

    for cell in patch.cells:
        master = patch.kind_master(cell["kind"])
        library = base.cells.get(master)
        if library is None:
            raise PatchError(f"{cell['name']}: no liberty for {master}")
        for pin in cell["pins"]:
            if pin not in library["inputs"] and pin not in library["outputs"]:
                raise PatchError(f"{cell['name']}: {master} has no pin {pin}")

    # the patch's own nets and the base pins that each cell joins
    members = {}
    anchors = {cell["name"]: [] for cell in patch.cells}
    for cell in patch.cells:
        for pin, text in cell["pins"].items():
            kind, value = patch.reference(text)
            if kind == "new":
                members.setdefault(value, {"cells": [], "points": [], "driven": False})
                members[value]["cells"].append(cell["name"])
                if pin in OUTPUTS:
                    if members[value]["driven"]:
                        raise PatchError(f"patch net {value} has two drivers")
                    members[value]["driven"] = True
            else:
                points = [point for net in value for point in net_points(base, places, net)]
                if points:
                    anchors[cell["name"]].append(points)
    for rewire in patch.rewires:
        kind, value = patch.reference(rewire["net"])
        name, pin = rewire["pin"].rsplit("/", 1)
        if kind == "new":
            members.setdefault(value, {"cells": [], "points": [], "driven": False})
            members[value]["points"].append(places[base.instance(name)])
    for net, member in members.items():
        if not member["driven"]:
            raise PatchError(f"patch net {net} has no driver")
    nets_of = {cell["name"]: [net for net, member in members.items() if cell["name"] in member["cells"]] for cell in patch.cells}

    # a cell on a tight path carries a weight, which its wires take over
    weights = {cell["name"]: cell.get("weight", 1.0) for cell in patch.cells}
    for member in members.values():
        member["weight"] = max(weights[name] for name in member["cells"])

    def net_length(net, chosen):
        points = members[net]["points"] + [places[chosen[name]] for name in members[net]["cells"] if name in chosen]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return members[net]["weight"] * (max(xs) - min(xs) + max(ys) - min(ys))

    def anchor_length(name, location):
        return weights[name] * sum(min(distance(location, point) for point in points) for points in anchors[name])

    def cell_cost(name, chosen):
        return anchor_length(name, places[chosen[name]]) + sum(net_length(net, chosen) for net in nets_of[name])

    def options(cell):
        names = free.get(cell["kind"], [])
        if "spare" in cell:
            names = [name for name in names if name == cell["spare"]]
        if not names:
            raise PatchError(f"no {cell['kind']} spare for {cell['name']}")
        return names

    # first placement, most anchored cells first, each on its cheapest spare
    chosen = {}
    taken = set()
    order = sorted(patch.cells, key=lambda cell: (-len(anchors[cell["name"]]), cell["name"]))
    while order:
        order.sort(key=lambda cell: -(len(anchors[cell["name"]]) + sum(
            1 for net in nets_of[cell["name"]] for other in members[net]["cells"] if other in chosen)))
        cell = order.pop(0)
        spares = [name for name in options(cell) if name not in taken]
        if not spares:
            raise PatchError(f"no free {cell['kind']} spare left for {cell['name']}")

        def trial(spare):
            chosen[cell["name"]] = spare
            return (cell_cost(cell["name"], chosen), spare)
        spare = min(spares, key=trial)
        chosen[cell["name"]] = spare
        taken.add(spare)

    # moves to free spares and swaps between cells of one kind, while the wire length falls
    for _ in range(20):
        improved = False
        for cell in patch.cells:
            name = cell["name"]
            for spare in options(cell):
                current = chosen[name]
                if spare == current:
                    continue
                other = next((item for item, used in chosen.items() if used == spare), None)
                if other is not None and "spare" in next(item for item in patch.cells if item["name"] == other):
                    continue
                touched = {name} | ({other} if other else set())
                before = sum(cell_cost(item, chosen) for item in touched)
                chosen[name] = spare
                if other:
                    chosen[other] = current
                after = sum(cell_cost(item, chosen) for item in touched)
                if after < before - 1e-6:
                    improved = True
                    taken.discard(current)
                    taken.add(spare)
                    if other:
                        taken.add(current)
                else:
                    chosen[name] = current
                    if other:
                        chosen[other] = spare
        if not improved:
            break

    # the nearest candidate of each found net
    connections = []
    for cell in patch.cells:
        location = places[chosen[cell["name"]]]
        for pin, text in cell["pins"].items():
            kind, value = patch.reference(text)
            if kind == "base":
                net = min(value, key=lambda net: min([distance(location, point) for point in net_points(base, places, net)] or [1e9]))
                connections.append((cell["name"], pin, "base", net))
            else:
                connections.append((cell["name"], pin, "new", value))

    # distance of each cell from its connections: the nearest pin of each net, farthest net first
    def reach(cell):
        location = places[chosen[cell["name"]]]
        lengths = [min(distance(location, point) for point in points) for points in anchors[cell["name"]]]
        for net in nets_of[cell["name"]]:
            points = members[net]["points"] + [places[chosen[other]] for other in members[net]["cells"] if other != cell["name"]]
            if points:
                lengths.append(min(distance(location, point) for point in points))
        return max(lengths or [0.0]), sum(lengths)
    return chosen, connections, reach


def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, patch, base, chosen, connections, level):
    clocks = {"ff": level["core_clock"], "sync_r2c": level["core_clock"], "rff": level["ring_clock"], "sync_c2r": level["ring_clock"]}
    with open(path, "w") as stream:
        for cell in patch.cells:
            stream.write(f"take_spare {tcl_word(chosen[cell['name']])} {tcl_word(cell['name'])}\n")
            if cell["kind"] in clocks:
                stream.write(f"expect_clock {tcl_word(cell['name'])} {clocks[cell['kind']]}\n")
        for name, pin, kind, net in connections:
            if pin in OUTPUTS:
                stream.write(f"drive {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name, pin, kind, net in connections:
            if pin not in OUTPUTS:
                stream.write(f"attach {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for rewire in patch.rewires:
            name, pin = rewire["pin"].rsplit("/", 1)
            kind, value = patch.reference(rewire["net"])
            net = value if kind == "new" else value[0]
            stream.write(f"attach {tcl_word(base.instance(name))} {pin} {tcl_word(net)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--level", default="tile")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--top", default="tile")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    plan = json.loads(Path(options.spares).read_text())
    level = plan["levels"][options.level]
    cells = read_liberty(options.liberty)
    base = Base(netlist.read([options.netlist]), cells, options.top)
    try:
        patch = Patch(options.patch, base, plan, options.seed)
        for key, nets in patch.found.items():
            print(f"find {key}: {', '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}")
        places, masters = read_def_places(options.def_file, read_lef_sizes(options.lef))
        chosen, connections, reach = map_patch(patch, base, places, masters)
    except PatchError as error:
        print(f"spare_map: {error}", file=sys.stderr)
        return 1
    write_edits(options.edits, patch, base, chosen, connections, level)

    limit = level["reach_um"]
    rows = []
    for cell in patch.cells:
        spare = chosen[cell["name"]]
        farthest, total = reach(cell)
        rows.append((cell["name"], cell["kind"], spare, masters[spare], places[spare], farthest, total))
    with open(options.table, "w") as stream:
        stream.write("cell\tkind\tspare\tmaster\tx_um\ty_um\tfarthest_um\ttotal_um\n")
        for name, kind, spare, master, (x, y), farthest, total in rows:
            stream.write(f"{name}\t{kind}\t{spare}\t{master}\t{x:.2f}\t{y:.2f}\t{farthest:.1f}\t{total:.1f}\n")
    far = [row for row in rows if row[5] > limit]
    print(f"spare_map: {len(rows)} cells on spares, {len(far)} beyond {limit} um of a connection")
    for row in far:
        print(f"  {row[0]} on {row[2]}: {row[5]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
