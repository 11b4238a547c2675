import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = True

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f'error: no cell {design} in {def_file}')
        return 1

    # cell views
    # the abstracts from the lef are cleared, so the kit's layouts take their place; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
            cell.clear()
    for path in gds_files.split():
        layout.read(path)

    # a copy of the design's own tree drops the kit cells that it does not place
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    errors = 0
    empty = re.compile(allow_empty)
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != design:
            if empty.match(cell.name):
                print(f'black box {cell.name}')
            else:
                print(f'error: cell {cell.name} has no layout')
                errors += 1
    result.write(output)
    print(f'wrote {output}: {result.cells()} cells, {errors} errors')
    return 1 if errors else 0


sys.exit(main())
