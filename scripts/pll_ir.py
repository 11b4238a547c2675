#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

PLL_LIMIT_PCT = 1.0
TILE_SHARE_PCT = 0.5
TOP_SHARE_PCT = 1.5
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STACK_HEADER = ["Pin", "Pin xMin", "Pin yMin", "Pin xMax", "Pin yMax", "Via xMin", "Via yMin", "Via xMax", "Via yMax"]
NODE = re.compile(r"node_(m\d+)_(-?\d+)_(-?\d+)$")
PIN_LAYER = "m8"
STRAP_LAYER = "m9"
# standard-cell pins this close to the PLL are compared with sign-off on their own
NEAR_UM = 30.0
DBU = 1000.0
SHOWN_PROBLEMS = 12


class Failure(Exception):
    pass


def read_voltages(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise Failure(f"{path}: header {header} not understood")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            instance, terminal, layer, x, y, voltage = (field.strip() for field in fields)
            try:
                rows.append((instance.replace("\\", ""), terminal, layer, float(x), float(y), float(voltage)))
            except ValueError:
                raise Failure(f"{path}:{number}: not understood: {','.join(fields)}")
    if not rows:
        raise Failure(f"{path}: no nodes")
    return rows


def read_stacks(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, []) != STACK_HEADER:
            raise Failure(f"{path}: header not understood")
        stacks = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(STACK_HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            try:
                pin = (int(fields[0]), tuple(int(value) for value in fields[1:5]))
                via = tuple(int(value) for value in fields[5:]) if all(fields[5:]) else None
            except ValueError:
                raise Failure(f"{path}:{number}: not understood: {','.join(fields)}")
            stacks.append((pin, via))
    if not stacks:
        raise Failure(f"{path}: no pin shapes")
    return stacks


def read_solution(path):
    nodes = {}
    with open(path) as stream:
        count = None
        for line in stream:
            if line.startswith("No. Variables:"):
                count = int(line.split(":")[1])
            elif line.startswith("Variables:"):
                break
        if not count:
            raise Failure(f"{path}: no variable list")
        names = []
        for _ in range(count):
            fields = stream.readline().split()
            if len(fields) < 2:
                raise Failure(f"{path}: variable list ends early")
            names.append(fields[1].lower())
        if not stream.readline().startswith("Values:"):
            raise Failure(f"{path}: no values")
        values = stream.read().split()
    if len(values) != count + 1:
        raise Failure(f"{path}: {len(values) - 1} values for {count} variables")
    for name, value in zip(names, values[1:]):
        match = NODE.match(name[2:-1] if name.startswith("v(") else name)
        if match:
            nodes.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3)), float(value)))
    if PIN_LAYER not in nodes:
        raise Failure(f"{path}: no {PIN_LAYER.upper()} node")
    return nodes


def read_deck(path):
    total = 0.0
    sources = 0
    vias = {}
    with open(path) as stream:
        for line in stream:
            kind = line[:1].upper()
            if kind == "I":
                total += abs(float(line.split()[-1]))
            elif kind == "V":
                sources += 1
            elif kind == "R":
                ends = [NODE.match(word.lower()) for word in line.split()[1:3]]
                if all(ends) and {end.group(1) for end in ends} == {PIN_LAYER, STRAP_LAYER}:
                    lower, upper = sorted(ends, key=lambda end: end.group(1) != PIN_LAYER)
                    vias.setdefault((int(lower.group(2)), int(lower.group(3))), set()).add((int(upper.group(2)), int(upper.group(3))))
    return total, sources, vias


def drop_pct(voltage, volts, ground):
    return 100.0 * (voltage if ground else volts - voltage) / volts


def inside(node, box):
    x, y, _ = node
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-ir", required=True, help="the engine's sign-off ir folder")
    parser.add_argument("--tile-ir", required=True, help="the tile's sign-off ir folder")
    parser.add_argument("--grid", required=True, type=Path, help="the own analysis of the engine's grid")
    parser.add_argument("--pll", default="u_pll")
    parser.add_argument("--volts", type=float, required=True, help="supply at the corner of the drop analysis")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    problems = []
    lines = []
    worst = {}
    try:
        watts = sum(float(line.split("\t")[1]) for line in (arguments.grid / "powers.tsv").read_text().splitlines())
    except (OSError, IndexError, ValueError) as error:
        print(f"PLL IR FAIL: loads of the analysis not read: {error}")
        return 1

    for net in (arguments.power, arguments.ground):
        ground = net == arguments.ground
        try:
            engine = read_voltages(Path(arguments.engine_ir) / f"{net}.voltage.csv")
            tile = read_voltages(Path(arguments.tile_ir) / f"{net}.voltage.csv")
            own = read_voltages(arguments.grid / f"{net}.voltage.csv")
            stacks = read_stacks(arguments.grid / f"{net}.stacks.csv")
            nodes = read_solution(arguments.grid / f"{net}.raw")
            current, sources, vias = read_deck(arguments.grid / f"{net}.sp")
        except (OSError, Failure) as error:
            print(f"PLL IR FAIL: {error}")
            return 1

        # the analysis draws the sign-off loads from its sources
        drawn = watts / arguments.volts
        lines.append(f"{net}: {sources} source nodes, {current * 1e3:.2f} mA drawn, {drawn * 1e3:.2f} mA from the loads")
        if not sources:
            problems.append(f"{net}: the analysis has no source")
        if abs(current - drawn) > 1e-3 * drawn:
            problems.append(f"{net}: the analysis draws {current * 1e3:.2f} mA, the loads {drawn * 1e3:.2f} mA")

        # supply pins of the pll, at each via stack from the M9 straps
        lines.append(f"{'pin':>4} {'x (um)':>8} {'y (um)':>8} {'M9 (V)':>10} {'M8 (V)':>10} {'drop':>8}")
        pick = max if ground else min
        results = []
        boxes = [via for _, via in stacks if via]
        if boxes:
            margin = 5 * DBU
            around = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                      max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
            nodes = {layer: [node for node in found if inside(node, around)] for layer, found in nodes.items()}
        for (pin, pin_box), via in stacks:
            if via is None:
                problems.append(f"{net}: pin shape {pin} of {arguments.pll} at y = {pin_box[1] / DBU:.3f} um has no via stack from {STRAP_LAYER.upper()}")
                continue
            x, y = (via[0] + via[2]) / 2 / DBU, (via[1] + via[3]) / 2 / DBU
            # the stack's cuts join these pin nodes to the strap's nodes
            pin_nodes = [node for node in nodes[PIN_LAYER] if inside(node, via) and node[:2] in vias]
            ends = set().union(*(vias[node[:2]] for node in pin_nodes))
            strap_nodes = [node for node in nodes.get(STRAP_LAYER, []) if node[:2] in ends]
            if not pin_nodes or len(strap_nodes) != len(ends):
                problems.append(f"{net}: no solved {PIN_LAYER.upper()} to {STRAP_LAYER.upper()} cut at the via stack at {x:.3f}, {y:.3f} um")
                continue
            pin_volts = pick(node[2] for node in pin_nodes)
            strap_volts = pick(node[2] for node in strap_nodes)
            drop = drop_pct(pin_volts, arguments.volts, ground)
            results.append((drop, pin_volts, x, y))
            lines.append(f"{pin:>4} {x:>8.3f} {y:>8.3f} {strap_volts:>10.6f} {pin_volts:>10.6f} {drop:>7.3f}%")
            if drop > PLL_LIMIT_PCT:
                problems.append(f"{net}: {drop:.3f} % at the via stack at {x:.3f}, {y:.3f} um, above {PLL_LIMIT_PCT} %")
        if not results:
            problems.append(f"{net}: no via stack of {arguments.pll} read")
            continue
        drop, volts, x, y = max(results)
        lines.append(f"{net}: {arguments.pll} {len(results)} via stacks, worst {drop:.3f} % ({volts:.6f} V at {x:.1f}, {y:.1f} um on {PIN_LAYER.upper()})")

        # cross-check with sign-off at the pins that both report
        signoff = {(row[0], row[1]): row for row in engine}
        pairs = [(signoff[(row[0], row[1])], row) for row in own if (row[0], row[1]) in signoff]
        pll_pair = [pair for pair in pairs if pair[0][0] == arguments.pll]
        if not pll_pair:
            problems.append(f"{net}: no node of {arguments.pll} in both maps")
            continue
        theirs, ours = pll_pair[0]
        lines.append(f"{net}: {arguments.pll} node at {theirs[3]:.1f}, {theirs[4]:.1f} um, {theirs[5]:.6f} V in sign-off, {ours[5]:.6f} V here")
        cells = [(theirs, ours) for theirs, ours in pairs if not theirs[0].startswith(arguments.pll) and theirs[2] == "M1" and not theirs[0].startswith("u_tile")]
        pll_x, pll_y = theirs[3], theirs[4]
        near = [pair for pair in cells if abs(pair[0][3] - pll_x) <= 15.0 + NEAR_UM and abs(pair[0][4] - pll_y) <= 15.0 + NEAR_UM]
        for label, group in (("every standard-cell pin", cells), (f"pins within {NEAR_UM:.0f} um of {arguments.pll}", near)):
            if not group:
                problems.append(f"{net}: no {label} in both maps")
                continue
            gaps = [abs(theirs[5] - ours[5]) * 1e3 for theirs, ours in group]
            lines.append(f"{net}: {label}, {len(group)} compared: mean difference {statistics.mean(gaps):.3f} mV, largest {max(gaps):.3f} mV")

        # split between the levels
        top_drop = max(drop_pct(row[5], arguments.volts, ground) for row in engine)
        tile_drop = max(drop_pct(row[5], arguments.volts, ground) for row in tile)
        worst[net] = (tile_drop, top_drop)

    lines.append("")
    lines.append(f"{'net':<5} {'tile':>8} {'share':>6} {'top':>8} {'share':>6} {'sum':>8} {'limit':>6}")
    for net, (tile_drop, top_drop) in worst.items():
        lines.append(f"{net:<5} {tile_drop:>7.3f}% {TILE_SHARE_PCT:>5.1f}% {top_drop:>7.3f}% {TOP_SHARE_PCT:>5.1f}% {tile_drop + top_drop:>7.3f}% {TILE_SHARE_PCT + TOP_SHARE_PCT:>5.1f}%")
    print("\n".join(lines))
    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"  {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"  and {len(problems) - SHOWN_PROBLEMS} more")
    if problems:
        print("PLL IR FAIL: static drop at the PLL's supply pins")
        return 1
    print(f"PLL IR PASS: static drop at every via stack on the PLL's supply pins at most {PLL_LIMIT_PCT} % of {arguments.volts} V, split reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
