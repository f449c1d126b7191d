# Run as: klayout -zz -r flow/gds.py -rd def_file=.. -rd gds_file=.. -rd tech_file=.. -rd map_file=..
#             -rd lef_files="A.lef B.lef" -rd cell_gds="A.gds B.gds"
import os
import sys

import pya

# READ THE ROUTED DEF
# The LEFs are named with their full paths here, because the technology file's own LEF paths
# count from the DEF's folder and a miss only warns, which loses the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
# A LEF path that does not start at the root is read from the DEF's folder, and a macro that is
# then missing is only warned about and placed as an empty dummy, whose flipped placements land
# one macro height off. Each path is made absolute and must exist.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
absent = [path for path in lef_paths if not os.path.isfile(path)]
if absent:
    print(f"ERROR: no LEF file {', '.join(absent)}")
    sys.exit(1)
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places takes its layout from the kit's GDS in place of its LEF view.
kit_cells = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}

# A macro that no LEF defines is read as an empty dummy, placed without its size.
defined = set()
for path in lef_paths:
    with open(path) as file:
        defined.update(line.split()[1] for line in file if line.startswith("MACRO "))
dummies = sorted(name for name in placed if name not in defined and not name.lower().startswith("via"))
if dummies:
    print(f"ERROR: no LEF view for {', '.join(dummies[:10])}")
    sys.exit(1)
missing = sorted(name for name in placed if name not in kit_cells and not name.lower().startswith("via"))
if missing:
    print(f"ERROR: no GDS for {', '.join(missing[:10])}")
    sys.exit(1)

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit_cells:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds.split():
    layout.read(path, merge)

empty = sorted(layout.cell(index).name for index in {layout.cell(i.cell_index).cell_index() for i in top.each_inst()}
               if layout.cell(index).is_empty())
if empty:
    print(f"ERROR: cells without a layout: {', '.join(empty[:10])}")
    sys.exit(1)

# PINS
# The map puts pin shapes on datatype 2 and their labels on datatype 25 of each metal.
pin_shapes = 0
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 2:
        pin_shapes += top.shapes(layer_index).size()
    if info.datatype == 25:
        labels += top.shapes(layer_index).size()
print(f"top cell {top.name}: {len(placed)} cell types, {pin_shapes} pin shapes, {labels} pin labels")
if pin_shapes == 0 or labels == 0:
    print("ERROR: the top cell has no pin shapes or no pin labels")
    sys.exit(1)

layout.write(gds_file)
