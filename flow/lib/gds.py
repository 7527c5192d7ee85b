# GDS merge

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

# Leave the fence and the placement blockages out, since they are no layers of the process
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

# Read the routed design; the cells come in as their abstracts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_cells()} cells under {design}")

# Empty the abstracts, keeping the vias, and fill them from the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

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
