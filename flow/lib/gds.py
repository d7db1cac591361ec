# GDS merge

import sys

import pya

lef_files = lef_files.split()
cell_files = cell_files.split()

# Take the layer map from the kit's technology
#
# The technology names its LEF files relative to the DEF's folder, so a DEF
# read from anywhere else loses its vias with only a warning. The LEF files
# are given here by their full paths instead.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

# Read the routed block
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_cell}")

# Put each cell's and macro's own layout in place of its abstract
#
# The DEF reader draws every cell from its LEF. Each placed cell is cleared
# and gets the tree of the same name from the kit's GDS files.
placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        placed[cell.name] = cell
vias = top.child_cells() - len(placed)
replaced = set()
for path in cell_files:
    source = pya.Layout()
    source.read(path)
    print(f"gds: {path}, {source.cells()} cells")
    for name, cell in placed.items():
        if name in replaced or not source.has_cell(name):
            continue
        cell.clear()
        cell.copy_tree(source.cell(name))
        replaced.add(name)
missing = sorted(set(placed) - replaced)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")
if vias == 0:
    sys.exit("gds: the routing has no vias, so the LEF files were not read")
print(f"gds: {len(replaced)} cells from their own layouts, {vias} via cells")

# Copy the pin shapes to the drawing layers
#
# The block's pins come out on datatype 16 alone, where the decks and a top
# level's wires do not see them as metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"gds: {copied} pin shapes copied to the drawing layers")

# Keep the block's own cell alone at the top
for cell in list(layout.top_cells()):
    if cell.name != top_cell:
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
