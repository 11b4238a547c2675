import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

import klayout.db as db

METAL_ONLY = re.compile(r"^(M([2-9]|\d\d+)|V([1-9]|\d\d+))$")
ROW = re.compile(r"^(\S+) (\d+|-)/(\d+|-) (\d+) ([0-9a-f]{64})$")


class Failure(Exception):
    pass


def layer_names(paths):
    names = {}
    metal_only = set()
    for path in paths:
        text = Path(path).read_text()
        found = []
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>(.*?)</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)@", block)
            if name and source:
                found.append((re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split(), source.group(1), source.group(2)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            found.append((name.split("."), layer, datatype))
        for words, layer, datatype in found:
            if not words:
                continue
            key = (int(layer), int(datatype))
            names.setdefault(key, ".".join(words))
            if METAL_ONLY.match(words[0]):
                metal_only.add(key[0])
    if not names or not metal_only:
        raise Failure(f"no layer names or no metal layers in {' '.join(paths)}")
    return names, metal_only


def placement(trans, displacement):
    if isinstance(trans, db.ICplxTrans):
        return f"{trans.angle!r} {trans.mag!r} {int(trans.is_mirror())} {displacement.x} {displacement.y}"
    return f"{trans.rot} {int(trans.is_mirror())} {displacement.x} {displacement.y}"


def transformations(array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    if not array.is_regular_array():
        return [placement(trans, trans.disp)]
    return [placement(trans, trans.disp + array.a * column + array.b * row) for column in range(array.na) for row in range(array.nb)]


class Digest:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}
        self.instances = {}

    def placements(self, cell):
        if cell.cell_index() not in self.instances:
            found = []
            for instance in cell.each_inst():
                found.append((instance.cell_index, transformations(instance.cell_inst)))
            self.instances[cell.cell_index()] = found
        return self.instances[cell.cell_index()]

    def of(self, cell, layer):
        key = (cell.cell_index(), layer)
        if key in self.memo:
            return self.memo[key]
        items = []
        for shape in ([] if layer is None else cell.shapes(layer).each()):
            if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                items.append("S " + str(shape.polygon))
            elif shape.is_text():
                text = shape.text
                items.append(f"T {text.string!r} {text.trans}")
            else:
                raise Failure(f"cannot digest a shape of type {shape.type()} in {cell.name}")
        count = len(items)
        for child, placed in self.placements(cell):
            if layer is None and self.layout.cell(child).is_empty():
                items.extend(f"B {self.layout.cell(child).name} {trans}" for trans in placed)
                count += len(placed)
                continue
            digest, shapes = self.of(self.layout.cell(child), layer)
            if digest is None:
                continue
            items.extend(f"I {digest} {trans}" for trans in placed)
            count += shapes * len(placed)
        # sorted items make the digest independent of shape, cell and file order
        digest = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest() if items else None
        self.memo[key] = (digest, count)
        return self.memo[key]


def digest_table(gds, names, metal_only, top_name):
    layout = db.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"no cell {top_name} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{gds} has {len(tops)} top cells")
        top = tops[0]
    digest = Digest(layout)
    rows = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer in metal_only:
            continue
        value, shapes = digest.of(top, layer)
        if value is None:
            continue
        # the database unit is part of the geometry
        value = hashlib.sha256(f"{layout.dbu!r} {value}".encode()).hexdigest()
        rows.append((names.get((info.layer, info.datatype), "unmapped"), info.layer, info.datatype, shapes, value))
    if not rows:
        raise Failure(f"{gds} has no shapes on base layers")
    rows.sort(key=lambda row: (row[1], row[2]))

    # black boxes, such as the SRAMs and the PLL, have no layers here, so their placements are digested by name
    value, placed = digest.of(top, None)
    if value is not None:
        rows.append(("black_boxes", -1, -1, placed, hashlib.sha256(f"{layout.dbu!r} {value}".encode()).hexdigest()))
    return top.name, rows


def number(layer, datatype):
    return "-/-" if layer < 0 else f"{layer}/{datatype}"


def format_rows(rows):
    return [f"{name:<16} {number(layer, datatype):<10} {shapes:>10} {value}" for name, layer, datatype, shapes, value in rows]


def read_table(path):
    rows = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ROW.match(" ".join(line.split()))
        if not match:
            raise Failure(f"{path}:{line_number}: cannot read {line!r}")
        name, layer, datatype, shapes, value = match.groups()
        key = (-1, -1) if layer == "-" else (int(layer), int(datatype))
        rows[key] = (name, int(shapes), value)
    if not rows:
        raise Failure(f"{path} holds no layers")
    return rows


def copy_layout(source, target, shift):
    layout = db.Layout()
    layout.read(source)
    moved = None
    if shift:
        # the first instance of a kit cell in name and position order moves one site east
        top = layout.top_cell()
        candidates = [instance for instance in top.each_inst() if "ASAP7" in layout.cell(instance.cell_index).name]
        if not candidates:
            raise Failure(f"no kit cell in {source} to move")
        def order(instance):
            return layout.cell(instance.cell_index).name, instance.trans.disp.x, instance.trans.disp.y

        instance = min(candidates, key=order)
        name, x, y = order(instance)
        instance.transform(db.Trans(int(round(shift / layout.dbu)), 0))
        moved = f"{name} at {x * layout.dbu:.3f} {y * layout.dbu:.3f} moved {shift} um east"
    else:
        # a copy with its cells created in reverse order, so the file differs in cell order as well as in dates
        copy = db.Layout()
        copy.dbu = layout.dbu
        mapping = {}
        for cell in reversed(list(layout.each_cell())):
            mapping[cell.cell_index()] = copy.create_cell(cell.name).cell_index()
        layers = {layer: copy.layer(layout.get_info(layer)) for layer in layout.layer_indexes()}
        for cell in layout.each_cell():
            target_cell = copy.cell(mapping[cell.cell_index()])
            for layer, copied in layers.items():
                for shape in reversed(list(cell.shapes(layer).each())):
                    target_cell.shapes(copied).insert(shape)
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[instance.cell_index]
                target_cell.insert(array)
        layout = copy
    layout.write(target)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="the kit's layer properties and technology, which name the layers")
    parser.add_argument("--top")
    parser.add_argument("--level", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="writes the digest table")
    action.add_argument("--check", help="compares with this digest table")
    action.add_argument("--copy", help="writes a copy of the GDS in another cell order, or with --shift one cell moved")
    parser.add_argument("--shift", type=float, default=0.0, help="um")
    arguments = parser.parse_args()

    verdict = "BASE DIGEST"
    try:
        if not Path(arguments.gds).is_file():
            raise Failure(f"missing GDS {arguments.gds}")
        if arguments.copy:
            moved = copy_layout(arguments.gds, arguments.copy, arguments.shift)
            print(f"wrote {arguments.copy}" + (f": {moved}" if moved else ", cells in reverse order"))
            return 0
        names, metal_only = layer_names(arguments.layers)
        start = time.monotonic()
        top, rows = digest_table(arguments.gds, names, metal_only, arguments.top)
        seconds = time.monotonic() - start
        if arguments.write:
            lines = [
                f"# generated by scripts/base_digest.py (make base-digests) from the final GDS of the {arguments.level}, do not edit",
                f"# base layers of {top} (all but M2 and up and V1 and up), each digested over its geometry in database units",
                f"# {'layer':<14} {'number':<10} {'shapes':>10} sha256",
            ] + format_rows(rows)
            Path(arguments.write).write_text("\n".join(lines) + "\n")
            print("\n".join(format_rows(rows)))
            print(f"wrote {arguments.write}: {len(rows)} base layers of {top} in {seconds:.1f} s")
            return 0
        if not Path(arguments.check).is_file():
            raise Failure(f"missing digest table {arguments.check}")
        recorded = read_table(arguments.check)
    except (Failure, OSError, RuntimeError) as error:
        print(f"{verdict} FAIL: {arguments.level}: {error}")
        return 1

    found = {(layer, datatype): (name, shapes, value) for name, layer, datatype, shapes, value in rows}
    differ = []
    print(f"{'layer':<16} {'number':<8} {'recorded':>10} {'found':>10}  result")
    for key in sorted(set(recorded) | set(found)):
        name = (recorded.get(key) or found.get(key))[0]
        old = recorded.get(key)
        new = found.get(key)
        if old is None:
            result = "new layer"
        elif new is None:
            result = "missing"
        elif old[2] != new[2]:
            result = "differs"
        else:
            result = "equal"
        print(f"{name:<16} {number(*key):<8} {old[1] if old else '-':>10} {new[1] if new else '-':>10}  {result}")
        if result != "equal":
            differ.append(f"{name} ({number(*key)})")
    if differ:
        print(f"{verdict} FAIL: {arguments.level}, {len(differ)} of {len(recorded)} base layers differ from {arguments.check}: {', '.join(differ)}")
        return 1
    print(f"{verdict} PASS: {arguments.level}, {len(found)} base layers equal to {arguments.check} ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
