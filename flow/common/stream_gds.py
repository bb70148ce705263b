import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
top = os.environ["TOP"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
gds_files = [os.environ["SC_GDS"]] + os.environ.get("MACRO_GDS", "").split()

technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
# LEFs by full path, or the GDS loses its vias
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# cell layouts from the GDS
library = db.Layout()
for path in gds_files:
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.bbox().empty() or cell.name.startswith("sky130_fd_sc_hd__fill"):
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(set(missing)))}")

# The DEF gives pins on datatype 16 alone, so they are copied to drawing
# (20), where the top level's wires end on them.
for layer_number in (68, 69, 70, 71, 72):
    pins = layout.find_layer(layer_number, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, 20)
    top_cell.shapes(drawing).insert(top_cell.shapes(pins))

layout.write(os.path.join(build, "6_final.gds"))
print(f"wrote {os.path.join(build, '6_final.gds')}")
