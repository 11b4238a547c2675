#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

# bumps, Sparse engine plan, section "Power"
BUMP_PITCH = 43.2
BUMP_STAGGER = 21.6
PAD_SIZE = 16.0
POINTS_PER_STRAP = 3
POINT_SPACING = 6.0
# the first VDD bump is centred on the first VDD strap, one stagger above the south edge
VDD_FIRST_ROW = 21.6

# die as the floorplan sizes it, Sparse engine plan, section "Floorplan"
DIE = (325.458, 426.870)

LAYER = "M9"
GRID = "engine"
BEGIN = "# begin of the generated bump sources: scripts/bump_sources.py, make bumps"
END = "# end of the generated bump sources"
POINTS_PER_LINE = 6
SHOWN_STRAPS = 4


class Failure(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def um(value):
    text = f"{value / 1000:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def options(words):
    found = {}
    for index, word in enumerate(words):
        if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            found[word[1:]] = words[index + 1]
        elif word.startswith("-"):
            found[word[1:]] = ""
    return found


def read_grid(path):
    stripes = []
    starts_with = None
    nets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = shlex.split(line, comments=True)
        if not words:
            continue
        given = options(words[1:])
        if words[0] == "add_pdn_stripe" and given.get("grid") == GRID and given.get("layer") == LAYER:
            stripes.append((number, given))
        elif words[0] == "define_pdn_grid" and given.get("name") == GRID:
            starts_with = given.get("starts_with", "GROUND")
        elif words[0] == "set_voltage_domain":
            nets = {"POWER": given.get("power"), "GROUND": given.get("ground")}
    if len(stripes) != 1:
        raise Failure(f"{path}: {len(stripes)} add_pdn_stripe lines for {LAYER} in grid {GRID}, expected one")
    number, given = stripes[0]
    figures = {}
    for name in ("width", "spacing", "pitch", "offset"):
        try:
            figures[name] = nm(given[name])
        except (KeyError, ValueError):
            raise Failure(f"{path}:{number}: no -{name} figure on the {LAYER} stripe")
    if starts_with not in ("POWER", "GROUND"):
        raise Failure(f"{path}: no define_pdn_grid for grid {GRID}")
    if not nets.get("POWER") or not nets.get("GROUND"):
        raise Failure(f"{path}: no set_voltage_domain with -power and -ground")
    order = [nets[starts_with], nets["GROUND" if starts_with == "POWER" else "POWER"]]
    return figures, order, nets


def straps(figures, order, die_width):
    # the grid's first net is centred on the offset and the second one width and spacing further
    centres = {}
    for index, net in enumerate(order):
        first = figures["offset"] + index * (figures["width"] + figures["spacing"])
        centres[net] = []
        centre = first
        while centre + figures["width"] // 2 <= die_width:
            centres[net].append(centre)
            centre += figures["pitch"]
    return centres


def bump_centres(first, die_size):
    pitch, half = nm(BUMP_PITCH), nm(PAD_SIZE) // 2
    lowest = -(-(half - first) // pitch)
    highest = (die_size - half - first) // pitch
    return [first + index * pitch for index in range(lowest, highest + 1)]


def sources(figures, order, nets, die):
    power, ground = nets["POWER"], nets["GROUND"]
    width, height = die
    rails = straps(figures, order, width)
    half_pad, half_strap = nm(PAD_SIZE) // 2, figures["width"] // 2
    origins = {
        power: (rails[power][0], nm(VDD_FIRST_ROW)),
        ground: (rails[power][0] + nm(BUMP_STAGGER), nm(VDD_FIRST_ROW) + nm(BUMP_STAGGER)),
    }
    offsets = [(index - (POINTS_PER_STRAP - 1) / 2) * nm(POINT_SPACING) for index in range(POINTS_PER_STRAP)]
    points = {}
    for net in (power, ground):
        x0, y0 = origins[net]
        points[net] = []
        for x in bump_centres(x0, width):
            for y in bump_centres(y0, height):
                under = [strap for strap in rails[net] if abs(strap - x) + half_strap <= half_pad]
                for strap in under:
                    points[net] += [(strap, round(y + offset)) for offset in offsets]
    return points


def block_text(points):
    lines = [BEGIN]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        entries = [f'["{LAYER}", {um(x)}, {um(y)}]' for x, y in found]
        for start in range(0, len(entries), POINTS_PER_LINE):
            lines.append("  " + ", ".join(entries[start:start + POINTS_PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split_config(path):
    text = Path(path).read_text()
    begin, end = text.find(BEGIN + "\n"), text.find(END + "\n")
    if begin < 0 or end < begin or text.count(BEGIN) != 1 or text.count(END) != 1:
        raise Failure(f"{path}: the generated block's marker lines are missing or repeated")
    end += len(END) + 1
    return text[:begin], text[begin:end], text[end:]


def read_points(block):
    points = {}
    for net, body in re.findall(r"^sources\.(\w+) = \[\n(.*?)^\]", block, re.M | re.S):
        points[net] = [(layer, nm(x), nm(y)) for layer, x, y in re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', body)]
    return points


def read_def(path):
    die = None
    shapes = {}
    net = None
    inside = False
    scale = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif words[0] == "SPECIALNETS":
            inside = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            inside = False
        elif inside and words[0] == "-":
            net = words[1]
        elif inside and net and LAYER in words and "(" in words:
            at = words.index(LAYER)
            if words[at - 1] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                continue
            if words[-1] != ")":
                continue
            width = int(words[at + 1])
            ends = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line)
            if len(ends) != 2:
                continue
            (x0, y0), (x1, y1) = ends
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            half = width // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            shapes.setdefault(net, []).append(box)
    if scale is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA line")
    if not shapes:
        raise Failure(f"{path}: no {LAYER} shape in the special nets")
    to_nm = 1000 / scale
    die = tuple(round(value * to_nm) for value in die)
    shapes = {net: [tuple(round(value * to_nm) for value in box) for box in boxes] for net, boxes in shapes.items()}
    return die, shapes


def on_straps(points, shapes):
    stray = []
    for net, found in points.items():
        for layer, x, y in found:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes.get(net, [])):
                stray.append(f"{net} point ({um(x)}, {um(y)}) on {layer} lies on no {LAYER} strap of {net}")
    return stray


def differences(given, wanted):
    lines = []
    for net in sorted(set(given) | set(wanted)):
        have, want = given.get(net, []), wanted.get(net, [])
        extra = [point for point in have if point not in want]
        missing = [point for point in want if point not in have]
        if extra or missing or have != want:
            lines.append(f"{net}: {len(have)} points in the configuration, {len(want)} from the grid, "
                         f"{len(extra)} not on the grid, {len(missing)} missing")
            for points, verdict in ((extra, "not feed points of the grid"), (missing, "missing")):
                columns = sorted({x for _, x, _ in points})
                for strap in columns[:SHOWN_STRAPS]:
                    rows = [um(y) for _, x, y in points if x == strap]
                    lines.append(f"  {net} strap at x = {um(strap)}: {len(rows)} points {verdict}, y = {rows[0]} to {rows[-1]}")
                if len(columns) > SHOWN_STRAPS:
                    lines.append(f"  {net}: {len(columns) - SHOWN_STRAPS} more straps with points {verdict}")
            if not extra and not missing:
                lines.append(f"  {net} holds the same points in another order")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdn", required=True, help="the engine's power grid script")
    parser.add_argument("--config", required=True, help="the engine's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare the configuration's block with the grid instead of writing it")
    parser.add_argument("--def", dest="layout", help="a routed engine, whose die and M9 straps the points are checked against")
    arguments = parser.parse_args()

    verdict = "BUMPS"
    try:
        figures, order, nets = read_grid(arguments.pdn)
        die = (nm(DIE[0]), nm(DIE[1]))
        points = sources(figures, order, nets, die)
        text = block_text(points)
        head, block, tail = split_config(arguments.config)
        print(f"{LAYER} straps of grid {GRID}: width {um(figures['width'])}, spacing {um(figures['spacing'])}, "
              f"pitch {um(figures['pitch'])}, offset {um(figures['offset'])}, {order[0]} first")
        print(f"die {um(die[0])} x {um(die[1])} um, bumps of {PAD_SIZE} um on a {BUMP_PITCH} um pitch, staggered by {BUMP_STAGGER} um")
        for net, found in points.items():
            print(f"{net}: {len(found)} feed points")

        if not arguments.check:
            Path(arguments.config).write_text(head + text + tail)
            print(f"{arguments.config}: bump sources written")
            return 0

        problems = differences(read_points(block), read_points(text))
        if not problems and block != text:
            problems.append("the block's text differs from the generator's, with the same points")
        verdicts = ["the configuration's bump sources differ from the grid"] if problems else []
        if arguments.layout:
            if not Path(arguments.layout).is_file():
                raise Failure(f"missing input {arguments.layout}")
            layout_die, shapes = read_def(arguments.layout)
            if layout_die != die:
                problems.append(f"the layout's die is {um(layout_die[0])} x {um(layout_die[1])} um, the generator's {um(die[0])} x {um(die[1])} um")
            given = read_points(block)
            stray = on_straps(given, shapes)
            problems += stray[:10]
            if stray:
                verdicts.append(f"{len(stray)} of the configured points on no {LAYER} strap of their own net")
            if layout_die != die:
                verdicts.append("the layout's die is not the generator's")
            placed = sum(len(found) for found in given.values())
            print(f"{arguments.layout}: {placed - len(stray)} of {placed} configured points on an {LAYER} strap of their own net")
    except (OSError, Failure) as error:
        print(f"{verdict} FAIL: {error}")
        return 1

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"{verdict} FAIL: " + ", and ".join(verdicts))
        return 1
    print(f"{verdict} PASS: the configuration's bump sources are the grid's"
          + (", and lie on their own nets' straps in the layout" if arguments.layout else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
