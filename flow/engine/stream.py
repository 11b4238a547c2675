import os
import pya

# inputs come as klayout -rd variables
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
technology_file = globals()["technology"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_layouts = globals()["layouts"].split()
black_boxes = globals()["black_boxes"].split()

# the kit's layer map, with absolute LEF paths because the reader takes relative ones from the DEF's folder
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# macros that the design places, by the names in the LEF files
defined = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                defined.add(words[1])
placed = {layout.cell(index).name for index in top.each_child_cell()} & defined

# cell layouts
# each kit cell and hardened block replaces the abstract that its LEF gave, and stays an instance
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# a black box keeps an empty cell in its place, and any other macro without a layout is an error
for name in black_boxes:
    if layout.has_cell(name):
        layout.cell(name).clear()
missing = sorted(placed - drawn - set(black_boxes))
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))

# only the design's own hierarchy is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_out)
print("streamed %s with %d cells under %s" % (gds_out, len(top.called_cells()), top.name))
