import argparse
import re

import klayout.db as db
import klayout.lay as lay


def clock_cells(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for name, x, y in re.findall(r"^\s*- (clock_(?:trunk|branch|spine|ring)\w*) \S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text, re.M):
        cells.append((name, int(x) / units, int(y) / units))
    return cells


def spare_groups(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    for name, x, y in re.findall(r"^\s*- (spare_\w+) \S+ \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        group = re.match(r"spare_(g\d+|sync)", name).group(1)
        groups.setdefault(group, []).append((int(x) / units, int(y) / units))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", help="marks the hand-placed clock cells of this layout")
    parser.add_argument("--spares", help="marks the spare groups of this layout")
    parser.add_argument("--used", help="marks the spares that a change has taken, from its table")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # own colours: cells by their M1, routing by layer, macro outlines, clock cells in red
    styles = {
        (19, 0): (0x505050, 1),
        (30, 0): (0x3060d0, 3),
        (40, 0): (0x20a040, 3),
        (50, 0): (0xd08020, 3),
        (235, 0): (0x000000, 1),
    }
    view.clear_layers()
    for (layer, datatype), (colour, dither) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.transparent = True
        view.insert_layer(view.end_layers(), props)

    cells = clock_cells(arguments.def_path) if arguments.def_path else []
    if arguments.def_path and not cells:
        raise SystemExit("no clock trunk cells found in " + arguments.def_path)
    marker = layout.layer(db.LayerInfo(1000, 0))
    for name, x, y in cells:
        top.shapes(marker).insert(db.DBox(x - 2.0, y - 2.0, x + 5.0, y + 3.0))
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xe00000
    props.frame_color = 0xe00000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    # spare groups as magenta boxes
    groups = spare_groups(arguments.spares) if arguments.spares else {}
    if arguments.spares and not groups:
        raise SystemExit("no spare cells found in " + arguments.spares)
    spare_marker = layout.layer(db.LayerInfo(1001, 0))
    for points in groups.values():
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        top.shapes(spare_marker).insert(db.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 3.0, max(ys) + 2.0))
    props = lay.LayerPropertiesNode()
    props.source = "1001/0@1"
    props.fill_color = 0xd000d0
    props.frame_color = 0xd000d0
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    # spares taken by a change as green boxes
    used = []
    if arguments.used:
        with open(arguments.used) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                used.append((float(row["x_um"]), float(row["y_um"])))
        if not used:
            raise SystemExit("no used spares in " + arguments.used)
    used_marker = layout.layer(db.LayerInfo(1002, 0))
    for x, y in used:
        top.shapes(used_marker).insert(db.DBox(x - 1.0, y - 1.0, x + 2.0, y + 1.5))
    props = lay.LayerPropertiesNode()
    props.source = "1002/0@1"
    props.fill_color = 0x00b000
    props.frame_color = 0x00b000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(arguments.width * bbox.height() / bbox.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"{arguments.out}: {len(cells)} clock cells, {len(groups)} spare groups and {len(used)} used spares marked, "
          f"{arguments.width} x {height} pixels")


main()
