#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
CLOCK_PORT = "clk"
PORTS = -1

PARTS = [
    ("sram_supply", "SRAM supply figure"),
    ("sram_clock_pin", "SRAM view, clock pin internal"),
    ("sram_leakage", "SRAM view, leakage"),
    ("sram_other", "SRAM view, other pins and outputs"),
    ("sram_view", "SRAM view, not split"),
    ("registers", "registers and clock gates"),
    ("clock_tree", "clock buffers and inverters"),
    ("combinational", "combinational logic"),
    ("macro_supply", "other macros, supply figure"),
    ("macro_view", "other macros, view"),
    ("remainder", "remainder"),
]
UNIT_PARTS = ["registers", "clock_tree", "combinational", "sram", "macro", "remainder"]
UNIT_PART_OF = {
    "sram_supply": "sram", "sram_clock_pin": "sram", "sram_leakage": "sram", "sram_other": "sram", "sram_view": "sram",
    "registers": "registers", "clock_tree": "clock_tree", "combinational": "combinational",
    "macro_supply": "macro", "macro_view": "macro", "remainder": "remainder",
}

# parts that split an instance already counted in another part
SECONDARY = {"sram_clock_pin", "sram_leakage", "sram_other", "sram_view", "macro_view"}

RULES = [
    ("name", "register, gate or macro, by its name"),
    ("name_logic", "combinational cell, by its name"),
    ("walk", "walk to registers of one unit"),
    ("walk_split", "walk to registers of several units, most taken"),
    ("walk_ports", "walk reaches only ports"),
    ("walk_none", "walk reaches nothing"),
    ("clock", "clock walk to registers of one unit"),
    ("clock_split", "clock walk to registers of several units, most taken"),
    ("clock_ports", "clock walk reaches only ports"),
    ("clock_none", "clock walk reaches nothing"),
    ("physical", "physical cell, not in the netlist"),
]


class Failure(Exception):
    pass


# sign-off's outputs

def read_rows(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    rows = []
    with path.open(newline="") as stream:
        lines = stream.read().split("\n")
    ended = lines[-1] == ""
    if ended:
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: row not parsed, {len(fields)} fields: {line[:80]!r}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: row not parsed, a power is not a number: {line[:80]!r}")
        values = (internal, switching, leakage, total)
        if not name or not cell or not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise Failure(f"{path}:{number}: row not parsed: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * total:
            raise Failure(f"{path}:{number}: total_w is not the sum of the other three: {line[:80]!r}")
        if name in seen:
            raise Failure(f"{path}:{number}: instance {name} is listed twice")
        seen.add(name)
        rows.append((name, cell, internal, switching, leakage, total))
    if not ended:
        raise Failure(f"{path}:{len(lines)}: the last row has no line end, so the table is cut short")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_power_mw(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    try:
        value = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures.power_mw")
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: figures.power_mw is {value!r}")
    return float(value)


def read_macro_mw(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    with path.open("rb") as stream:
        config = tomllib.load(stream)
    figures = config.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in figures.values()):
        raise Failure(f"{path}: power.macro_mw holds a value that is not a number")
    return {cell: float(value) for cell, value in figures.items()}


def read_liberty_list(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"set ::so::libs \[list (.*)\]\s*$", line)
        if match:
            paths = [Path(item) for item in re.findall(r'"([^"]*)"', match.group(1))]
            if paths:
                return paths
    raise Failure(f"{path}: no list of the Liberty files that the power step read")


def read_activity(path, wanted):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with path.open() as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    return found


# liberty

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.function = None
        self.power = []


class Cell:
    def __init__(self, name, energy_j):
        self.name = name
        self.energy_j = energy_j
        self.pins = {}
        self.sequential = False
        self.memory = False

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.direction in ("input", "output", "inout")]

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or self.memory or len(inputs) != 1 or len(outputs) != 1 or not outputs[0].function:
            return False
        function = re.sub(r"[\s()]", "", outputs[0].function)
        name = inputs[0].name
        return function in (name, f"!{name}", f"{name}'")


LIBERTY_TOKEN = re.compile(
    r"(?P<open>[A-Za-z_]\w*)\s*\(\s*(?P<args>[^(){};]*?)\s*\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<complex>[A-Za-z_]\w*)\s*\((?P<values>[^{};]*)\)\s*;?"
    r"|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}\"\n]*);?",
    re.S,
)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
SCALES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def energy_scale(header, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w)f\s*\)", header, re.I)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(\w?)V\"?", header)
    if not capacitance or not voltage:
        raise Failure(f"{path}: no capacitance or voltage unit")
    farads = float(capacitance.group(1)) * SCALES[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * SCALES[voltage.group(2)]
    return farads * volts * volts


def parse_cell(name, text, energy_j):
    cell = Cell(name, energy_j)
    stack = []
    pin = None
    power = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("open")
            args = match.group("args").strip().strip('"')
            stack.append(group)
            depth = len(stack)
            if depth == 2 and group in ("pin", "bus", "bundle"):
                pin = cell.pins.setdefault(args, Pin(args))
            elif depth == 2 and group in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                cell.sequential = True
            elif depth == 2 and group == "memory":
                cell.memory = True
            elif pin is not None and group == "internal_power" and stack[-2] in ("pin", "bus", "bundle"):
                power = {"when": None, "related": None, "rise": [], "fall": []}
                pin.power.append(power)
        elif match.group("close"):
            if not stack:
                break
            group = stack.pop()
            if group == "internal_power" and len(stack) >= 1 and stack[-1] in ("pin", "bus", "bundle"):
                power = None
            if len(stack) == 1 and group in ("pin", "bus", "bundle"):
                pin = None
            if not stack:
                break
        elif match.group("complex"):
            if match.group("complex") == "values" and power is not None and len(stack) >= 2 and stack[-1] in ("rise_power", "fall_power"):
                numbers = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", match.group("values"))]
                power["rise" if stack[-1] == "rise_power" else "fall"].extend(numbers)
        else:
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"')
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            elif pin is not None and stack[-1] in ("pin", "bus", "bundle"):
                if attribute == "direction":
                    pin.direction = value
                elif attribute == "clock":
                    pin.clock = value == "true"
                elif attribute == "function":
                    pin.function = value
            elif power is not None and stack[-1] == "internal_power":
                if attribute == "when":
                    power["when"] = value
                elif attribute == "related_pin":
                    power["related"] = value
    if stack:
        raise Failure(f"Liberty cell {name} does not close")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"missing input {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
        starts = list(CELL_START.finditer(text))
        if not starts:
            raise Failure(f"{path}: no cells")
        energy_j = energy_scale(text[:starts[0].start()], path)
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start.start():end], energy_j)
    return cells


# netlist graph

def unit_of_name(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else None


def register_group(name):
    parts = re.split(r"[./]", name.split("$")[0])
    last = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [last])


def pattern_of(names):
    patterns = {re.sub(r"\d+", "*", name) for name in names}
    return patterns.pop() if len(patterns) == 1 else "+".join(sorted(names))


class Design:
    def __init__(self, module, cells, blocks, macro_mw):
        self.names = []
        self.cells = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_nets = set()
        self.clock_pin_nets = []

        for port, direction in module.directions.items():
            if direction in ("output", "inout"):
                self.port_nets.update(netlist.bits_of(port, module))

        for index, (name, (cell_name, pins)) in enumerate(module.instances.items()):
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"no Liberty for cell {cell_name} of {name}")
            if cell_name in blocks:
                kind = "block"
            elif cell.memory:
                kind = "sram"
            elif cell.sequential:
                kind = "register"
            elif cell_name in macro_mw or (cell.outputs() and not any(pin.function for pin in cell.outputs())):
                kind = "macro"
            elif cell.is_buffer():
                kind = "buffer"
            else:
                kind = "logic"
            self.names.append(name.replace("\\", ""))
            self.cells.append(cell)
            self.kinds.append(kind)
            inputs = []
            outputs = []
            for pin_name, bits in pins.items():
                pin = cell.pins.get(pin_name)
                if pin is None or pin.direction is None:
                    raise Failure(f"pin {pin_name} of {name} is not in the Liberty of {cell_name}")
                for net in bits:
                    if net.startswith("1'b"):
                        continue
                    if pin.direction in ("output", "inout"):
                        outputs.append(net)
                        self.driver[net] = index
                    if pin.direction in ("input", "inout"):
                        inputs.append(net)
                        self.loads[net].append(index)
                        if pin.clock and kind in ("register", "sram", "block", "macro"):
                            self.clock_pin_nets.append(net)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        self.index = {name: index for index, name in enumerate(self.names)}

    def endpoint(self, index):
        return self.kinds[index] in ("register", "sram", "block", "macro")

    def clock_cells(self):
        found = set()
        nets = set()
        work = list(self.clock_pin_nets)
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.driver.get(net)
            if driver is not None and self.kinds[driver] == "buffer" and driver not in found:
                found.add(driver)
                work.extend(self.inputs[driver])

        # branches that carry a clock on to ports or other logic
        work = list(nets)
        while work:
            net = work.pop()
            for load in self.loads.get(net, ()):
                if self.kinds[load] == "buffer" and load not in found:
                    found.add(load)
                    work.extend(self.outputs[load])
        return found

    def clock_roots(self, clock_cells):
        roots = {}
        for index in clock_cells:
            chain = []
            node = index
            while node not in roots:
                chain.append(node)
                net = self.inputs[node][0] if self.inputs[node] else None
                driver = self.driver.get(net)
                if driver is None:
                    roots[node] = net or "none"
                elif self.kinds[driver] != "buffer":
                    roots[node] = self.names[driver]
                elif len(chain) <= len(self.names):
                    node = driver
                    continue
                break
            for member in chain:
                roots[member] = roots[node]
        return roots

    def reach(self):
        # each cell's set is the union of its fanout's, so every cell is walked once
        reached = {}
        state = set()
        for root in range(len(self.names)):
            if self.endpoint(root) or root in reached:
                continue
            work = [root]
            while work:
                node = work[-1]
                if node in reached:
                    work.pop()
                    continue
                if node not in state:
                    state.add(node)
                    for net in self.outputs[node]:
                        for load in self.loads.get(net, ()):
                            if not self.endpoint(load) and load not in reached and load not in state:
                                work.append(load)
                    continue
                result = set()
                for net in self.outputs[node]:
                    if net in self.port_nets:
                        result.add(PORTS)
                    for load in self.loads.get(net, ()):
                        if self.endpoint(load):
                            result.add(load)
                        elif load in reached:
                            result |= reached[load]
                reached[node] = result
                work.pop()
        return reached


# breakdown

class Breakdown:
    def __init__(self, level):
        self.level = level
        self.parts = Counter()
        self.part_cells = Counter()
        self.units = defaultdict(Counter)
        self.unit_cells = defaultdict(Counter)
        self.rules = Counter()
        self.rule_power = Counter()
        self.groups = Counter()
        self.group_cells = Counter()
        self.roots = Counter()
        self.root_cells = Counter()
        self.srams = []
        self.split_note = None
        self.clock_basis = {}
        self.power_mw = 0.0
        self.block_parts = Counter()
        self.block_part_cells = Counter()
        self.block_units = defaultdict(Counter)
        self.block_unit_cells = defaultdict(Counter)
        self.block_pattern = None
        self.blocks = 0

    def add(self, unit, part, power_mw, cells=1):
        self.parts[part] += power_mw
        self.part_cells[part] += cells
        self.units[unit][UNIT_PART_OF[part]] += power_mw
        if part not in SECONDARY:
            self.unit_cells[unit][UNIT_PART_OF[part]] += cells

    def cells(self):
        return sum(count for part, count in self.part_cells.items() if part not in SECONDARY)

    def total(self):
        return sum(self.parts.values())


def clock_pin_split(cell, activity, instance):
    clocks = [pin for pin in cell.inputs() if pin.clock]
    if len(clocks) != 1:
        return None, f"{cell.name} has {len(clocks)} clock pins"
    pin = clocks[0]
    if len(pin.power) != 1 or pin.power[0]["when"] or pin.power[0]["related"]:
        return None, f"the clock pin {pin.name} of {cell.name} has conditional or several internal power groups"
    table = pin.power[0]
    if not table["rise"] or not table["fall"]:
        return None, f"the clock pin internal power of {cell.name} has no table"
    if len(set(table["rise"])) > 1 or len(set(table["fall"])) > 1:
        return None, f"the clock pin energy of {cell.name} depends on slew"
    if f"{instance}.{pin.name}" not in activity:
        return None, f"no activity for {instance}.{pin.name}"
    density = activity[f"{instance}.{pin.name}"][0]
    energy_j = (table["rise"][0] + table["fall"][0]) / 2.0 * cell.energy_j
    return (density * energy_j, energy_j, density), None


def fold(powers, cells, pattern):
    folded = Counter()
    folded_cells = Counter()
    for key, power in powers.items():
        name = f"{pattern}.{key[1]}" if isinstance(key, tuple) else key
        folded[name] += power
        folded_cells[name] += cells[key]
    return folded, folded_cells


def breakdown(level, build, limits, blocks, group_units, enable=None, instances=None):
    folder = build / "signoff" / level
    result = Breakdown(level)
    rows = read_rows(instances or folder / "power" / "instances.tsv")
    result.power_mw = read_power_mw(folder / "report.json")
    macro_mw = read_macro_mw(limits / f"{level}.limits.toml")
    netlist_path = folder / "layout" / "final.v"
    if not netlist_path.is_file():
        raise Failure(f"missing input {netlist_path}")
    try:
        modules = netlist.read([netlist_path])
    except netlist.NetlistError as error:
        raise Failure(f"{netlist_path}: {error}")
    module = modules.get(level) or (next(iter(modules.values())) if len(modules) == 1 else None)
    if module is None:
        raise Failure(f"{netlist_path}: no module {level}")

    wanted = {cell for _, cell, *_ in rows} | {cell for cell, _ in module.instances.values()}
    cells = read_liberty(read_liberty_list(folder / "power" / "power.tcl"), wanted)
    design = Design(module, cells, blocks, macro_mw)
    clock_cells = design.clock_cells()
    roots = design.clock_roots(clock_cells)
    reached = design.reach()

    # units of the endpoints and of each cell
    units = {}
    rules = {}
    for index, name in enumerate(design.names):
        kind = design.kinds[index]
        named = unit_of_name(name)
        if design.endpoint(index):
            units[index] = named or (name if kind != "register" else "top")
            rules[index] = "name"
        elif index not in clock_cells and named:
            units[index] = named
            rules[index] = "name_logic"
    for index in range(len(design.names)):
        if index in units:
            continue
        ends = reached.get(index, set())
        counts = Counter(units[end] for end in ends if end != PORTS)
        prefix = "clock" if index in clock_cells else "walk"
        if not counts:
            if PORTS in ends:
                units[index], rules[index] = "ports", f"{prefix}_ports"
            else:
                units[index], rules[index] = "none", f"{prefix}_none"
            continue
        best = max(counts.values())
        units[index] = min(unit for unit, count in counts.items() if count == best)
        rules[index] = f"{prefix}_split" if len(counts) > 1 else prefix

    # the clock pin's share of each SRAM view, if the Liberty and the activity give it
    by_name = {row[0]: row for row in rows}
    srams = [index for index, kind in enumerate(design.kinds) if kind == "sram"]
    activity = {}
    if srams:
        wanted_pins = {f"{design.names[index]}.{pin.name}" for index in srams for pin in design.cells[index].inputs() if pin.clock}
        if enable:
            wanted_pins |= {f"{design.names[index]}.{enable}" for index in srams}
            wanted_pins.add(CLOCK_PORT)
        activity = read_activity(folder / "activity" / "activity.tcl", wanted_pins)
    splits = {}
    for index in srams:
        name = design.names[index]
        split, note = clock_pin_split(design.cells[index], activity, name)
        if note is None and name in by_name and split[0] > by_name[name][2] * (1 + 1e-6):
            note = f"the clock pin of {name} would draw more than its internal power"
        if note:
            result.split_note = result.split_note or note
            continue
        power_w, energy_j, density = split
        splits[name] = power_w
        basis = result.clock_basis.setdefault(design.cells[index].name, [energy_j, density, density])
        basis[1], basis[2] = min(basis[1], density), max(basis[2], density)
    if result.split_note:
        splits = {}
        result.clock_basis = {}

    # parts
    block_results = {}
    listed = set()
    for name, cell_name, internal, switching, leakage, total in rows:
        index = design.index.get(name)
        if index is None:
            if cell_name in cells and cells[cell_name].signal_pins():
                raise Failure(f"{name} ({cell_name}) has power rows but is not in the netlist")
            if total > 0.0:
                raise Failure(f"{name} ({cell_name}) draws {total} W but is neither in the netlist nor in a Liberty")
            result.add("physical", "remainder", 0.0)
            result.rules["physical"] += 1
            continue
        listed.add(index)
        kind = design.kinds[index]
        unit = units[index]
        rule = rules[index]
        result.rules[rule] += 1
        result.rule_power[rule] += total * 1e3
        if kind == "sram":
            supply = macro_mw.get(cell_name, 0.0)
            result.add(unit, "sram_supply", supply)
            result.rule_power[rule] += supply
            clock_w = splits.get(name)
            if clock_w is None:
                result.add(unit, "sram_view", total * 1e3)
            else:
                result.add(unit, "sram_clock_pin", clock_w * 1e3)
                result.add(unit, "sram_leakage", leakage * 1e3)
                result.add(unit, "sram_other", (internal - clock_w + switching) * 1e3)
            duty = activity.get(f"{name}.{enable}", (None, None))[1] if enable else None
            if enable and duty is None:
                raise Failure(f"no activity for the enable pin {name}.{enable}")
            edges = activity.get(CLOCK_PORT, (None, None))[0] if enable else None
            energy = result.clock_basis.get(cell_name, [None])[0]
            # power of the clock edges that came without the chip enable, gated or not
            idle_w = max(0.0, clock_w - energy * edges * duty) if None not in (clock_w, duty, edges, energy) else None
            result.srams.append((name, cell_name, supply, clock_w, duty, idle_w, total))
        elif kind == "block":
            if cell_name not in block_results:
                block_results[cell_name] = breakdown(cell_name, build, limits, set(), group_units, enable)
            block = block_results[cell_name]
            result.add(unit, "remainder", total * 1e3, 0)
            result.blocks += 1
            for part, power in block.parts.items():
                result.add(unit, part, power, block.part_cells[part])
                result.block_parts[part] += power
                result.block_part_cells[part] += block.part_cells[part]
            for block_unit, parts in block.units.items():
                for part, power in parts.items():
                    result.block_units[block_unit][part] += power
                    result.block_unit_cells[block_unit][part] += block.unit_cells[block_unit][part]
            for group, power in block.groups.items():
                result.groups[name, group] += power
                result.group_cells[name, group] += block.group_cells[group]
            for root, power in block.roots.items():
                result.roots[name, root] += power
                result.root_cells[name, root] += block.root_cells[root]
        elif kind == "macro":
            supply = macro_mw.get(cell_name, 0.0)
            result.add(unit, "macro_supply", supply)
            result.add(unit, "macro_view", total * 1e3)
            result.rule_power[rule] += supply
        elif kind == "register":
            result.add(unit, "registers", total * 1e3)
            if unit in group_units:
                group = register_group(name)
                result.groups[group] += total * 1e3
                result.group_cells[group] += 1
        elif index in clock_cells:
            result.add(unit, "clock_tree", total * 1e3)
            result.roots[roots[index]] += total * 1e3
            result.root_cells[roots[index]] += 1
        else:
            result.add(unit, "combinational", total * 1e3)
    missing = [design.names[index] for index in range(len(design.names)) if index not in listed]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

    if block_results:
        instances = [design.names[index] for index, kind in enumerate(design.kinds) if kind == "block"]
        result.block_pattern = pattern_of(instances)
        result.groups, result.group_cells = fold(result.groups, result.group_cells, result.block_pattern)
        result.roots, result.root_cells = fold(result.roots, result.root_cells, result.block_pattern)

    if abs(result.total() - result.power_mw) > TOLERANCE_MW:
        raise Failure(
            f"{level}: the parts add up to {result.total():.3f} mW, and sign-off's power_mw is {result.power_mw:.3f} mW"
        )
    return result


# output

def share(power, total):
    return 100.0 * power / total if total else 0.0


def write_csv(result, path):
    rows = [["section", "name", "part", "cells", "power_mw"]]
    for part, _ in PARTS:
        if part in result.part_cells:
            rows.append(["part", result.level, part, result.part_cells[part], f"{result.parts[part]:.4f}"])
    if result.block_pattern:
        for part, _ in PARTS:
            if part in result.block_part_cells:
                rows.append(["part", result.block_pattern, part, result.block_part_cells[part], f"{result.block_parts[part]:.4f}"])
    rows.append(["part", result.level, "total", result.cells(), f"{result.total():.4f}"])
    rows.append(["signoff", result.level, "power_mw", "", f"{result.power_mw:.4f}"])
    for unit in sorted(result.units, key=lambda name: (-sum(result.units[name].values()), name)):
        for part in UNIT_PARTS:
            if part in result.unit_cells[unit]:
                rows.append(["unit", unit, part, result.unit_cells[unit][part], f"{result.units[unit][part]:.4f}"])
        rows.append(["unit", unit, "total", sum(result.unit_cells[unit].values()), f"{sum(result.units[unit].values()):.4f}"])
    for unit in sorted(result.block_units, key=lambda name: (-sum(result.block_units[name].values()), name)):
        for part in UNIT_PARTS:
            if part in result.block_unit_cells[unit]:
                rows.append(["block_unit", f"{result.block_pattern}.{unit}", part, result.block_unit_cells[unit][part],
                             f"{result.block_units[unit][part]:.4f}"])
    for group in sorted(result.groups):
        rows.append(["group", group, "registers", result.group_cells[group], f"{result.groups[group]:.4f}"])
    for root in sorted(result.roots):
        rows.append(["clock_root", root, "clock_tree", result.root_cells[root], f"{result.roots[root]:.4f}"])
    for name, cell, supply, clock_w, duty, idle_w, view_total in result.srams:
        rows.append(["sram", name, "sram_supply", 1, f"{supply:.4f}"])
        rows.append(["sram", name, "view_total", 1, f"{view_total * 1e3:.4f}"])
        if clock_w is not None:
            rows.append(["sram", name, "sram_clock_pin", 1, f"{clock_w * 1e3:.4f}"])
            if idle_w is not None:
                rows.append(["sram", name, "sram_clock_pin_disabled", 1, f"{idle_w * 1e3:.4f}"])
    for rule, _ in RULES:
        rows.append(["rule", rule, "", result.rules.get(rule, 0), f"{result.rule_power.get(rule, 0.0):.4f}"])
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as stream:
        stream.write(f"# generated by scripts/power_breakdown.py (make power-breakdown) from the {result.level}'s sign-off power\n")
        csv.writer(stream, lineterminator="\n").writerows(rows)


def print_text(result):
    total = result.total()
    blocks = bool(result.block_pattern)
    print(f"{result.level}: sign-off power_mw {result.power_mw:.3f} mW, parts {total:.3f} mW")
    print()
    if blocks:
        print(f"{'part':<36} {'cells':>7} {'own mW':>9} {result.block_pattern + ' mW':>11} {'mW':>9} {'%':>6}")
    else:
        print(f"{'part':<36} {'cells':>7} {'mW':>9} {'%':>6}")
    for part, label in PARTS:
        if part not in result.part_cells:
            continue
        power = result.parts[part]
        if blocks:
            own = power - result.block_parts.get(part, 0.0)
            print(f"{label:<36} {result.part_cells[part]:>7} {own:>9.3f} {result.block_parts.get(part, 0.0):>11.3f} {power:>9.3f} {share(power, total):>6.1f}")
        else:
            print(f"{label:<36} {result.part_cells[part]:>7} {power:>9.3f} {share(power, total):>6.1f}")
    if result.split_note:
        print(f"the SRAM view power cannot be split: {result.split_note}")
    for cell, (energy_j, low, high) in sorted(result.clock_basis.items()):
        rate = f"{low:.5g}" if low == high else f"{low:.5g} to {high:.5g}"
        print(f"clock pin of {cell}: {energy_j * 1e12:.4g} pJ a transition in its Liberty, {rate} transitions/s in the activity")
    print()

    def unit_table(title, units, prefix=""):
        print(f"{title:<28} {'regs':>8} {'clock':>8} {'comb':>8} {'SRAM':>8} {'macro':>8} {'total':>9} {'%':>6}")
        for unit in sorted(units, key=lambda name: (-sum(units[name].values()), name)):
            parts = units[unit]
            unit_total = sum(parts.values())
            figures = " ".join(f"{parts.get(part, 0.0):>8.3f}" for part in UNIT_PARTS[:5])
            print(f"{prefix + unit:<28} {figures} {unit_total:>9.3f} {share(unit_total, total):>6.1f}")
        print()

    if result.srams:
        print(f"{'SRAM':<44} {'enabled %':>9} {'clock pin mW':>12} {'edges without enable mW':>23}")
        for name, cell, supply, clock_w, duty, idle_w, view_total in result.srams:
            enabled = f"{100.0 * duty:.1f}" if duty is not None else "-"
            clock = f"{clock_w * 1e3:.3f}" if clock_w is not None else "-"
            idle = f"{idle_w * 1e3:.3f}" if idle_w is not None else "-"
            print(f"{name:<44} {enabled:>9} {clock:>12} {idle:>23}")
        if all(row[3] is not None and row[5] is not None for row in result.srams):
            clock = sum(row[3] for row in result.srams) * 1e3
            idle = sum(row[5] for row in result.srams) * 1e3
            print(f"{'all':<44} {'':>9} {clock:>12.3f} {idle:>23.3f}")
        print()

    unit_table("unit (mW)", result.units)
    if blocks:
        unit_table(f"unit in {result.blocks} blocks (mW)", result.block_units, f"{result.block_pattern}.")
    print(f"{'rule':<56} {'cells':>7} {'mW':>9}")
    for rule, label in RULES:
        print(f"{label:<56} {result.rules.get(rule, 0):>7} {result.rule_power.get(rule, 0.0):>9.3f}")
    print()
    if result.groups:
        print(f"{'register group':<52} {'cells':>7} {'mW':>9}")
        for group in sorted(result.groups, key=lambda name: (-result.groups[name], name)):
            print(f"{group:<52} {result.group_cells[group]:>7} {result.groups[group]:>9.3f}")
        print()
    print(f"{'clock tree by the port or cell that drives it':<52} {'cells':>7} {'mW':>9}")
    for root in sorted(result.roots, key=lambda name: (-result.roots[name], name)):
        print(f"{root:<52} {result.root_cells[root]:>7} {result.roots[root]:>9.3f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--limits", default="signoff", help="folder of the levels' limits files")
    parser.add_argument("--block", action="append", default=[], help="a block whose own sign-off run gives its power")
    parser.add_argument("--instances", help="the level's power table, if not the build's own")
    parser.add_argument("--sram-enable", help="the SRAM pin whose share of time high splits the clock pin power")
    parser.add_argument("--groups", nargs="*", default=["u_lanes", "u_memory"], help="units whose registers are listed by group")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments.level, Path(arguments.build), Path(arguments.limits), set(arguments.block),
                           set(arguments.groups), arguments.sram_enable, Path(arguments.instances) if arguments.instances else None)
    except Failure as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    print_text(result)
    write_csv(result, Path(arguments.csv))
    print(f"POWER BREAKDOWN PASS {result.level}: {result.total():.3f} mW in parts, sign-off power_mw {result.power_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
