# Feedline row GDS merge

import re
import sys

import pya

# Read the list of inputs that the final stage wrote
tech_file = None
lef_files = []
gds_files = []
empty_pattern = None
with open(inputs) as handle:
    for line in handle:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "tech":
            tech_file = value
        elif kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            gds_files.append(value)
        elif kind == "empty":
            empty_pattern = re.compile(value)

# Take the layer map and reader options from the platform's technology, with the LEF files given in full
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

# Read the routed row; the cells and the slices come in as their abstracts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_cells()} cells under {design}")

# Empty the abstracts, keeping the vias, and fill the standard cells from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in gds_files:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)
    print(f"gds: merged {path}")

# Fill the slice from its released layout. Its standard cells are the kit's, so they map onto the cells
# already read, which keeps one copy of each; every other cell of the slice comes in as it was released,
# renamed where the row has a cell of the same name.
released = pya.Layout()
released.read(slice_gds)
slice_top = released.top_cell()
target = layout.cell(slice_top.name)
if target is None:
    print(f"gds: the row has no instance of {slice_top.name}")
    sys.exit(1)
targets = {slice_top.cell_index(): target.cell_index()}
shared = 0
for cell in released.each_cell():
    if cell.cell_index() == slice_top.cell_index():
        continue
    if cell.name in kit_cells:
        targets[cell.cell_index()] = layout.cell(cell.name).cell_index()
        shared += 1
    else:
        name = cell.name
        while layout.has_cell(name):
            name = name + "_slice"
        targets[cell.cell_index()] = layout.add_cell(name)
layers = {index: layout.layer(released.get_info(index)) for index in released.layer_indexes()}
for cell in released.each_cell():
    if cell.name in kit_cells:
        continue
    destination = layout.cell(targets[cell.cell_index()])
    for index, layer in layers.items():
        destination.shapes(layer).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = targets[instance.cell_index]
        destination.insert(array)
print(f"gds: filled {slice_top.name} from {slice_gds}, {shared} kit cells shared")

# Copy the design alone into a new layout, which leaves the library's unused cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Stop on a cell that has no layout, unless it may stay a black box
missing = []
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_pattern and empty_pattern.search(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

merged.write(gds_file)
print(f"gds: wrote {gds_file}")
