# ---------------------------------------------------------------
# stream_gds.py   Final DEF to GDS with the cells' layouts
# ---------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# ===============================================================
# Arguments
# ===============================================================

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ===============================================================
# Read
# ===============================================================

# The technology's own LEF list counts from the DEF's folder, so the views
# are named here by full path. Without the technology LEF every signal via
# would be dropped with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_layout_files = args.cells

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds.py: {args.def_file} has no cell {args.top}")

# ===============================================================
# Unused cells
# ===============================================================

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ===============================================================
# Cell layouts
# ===============================================================

# A cell that the GDS lacks would come out with its LEF shapes alone.
library = db.Layout()
for path in args.cells:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if not layout.cell(index).name.startswith("VIA_")} - drawn)
if missing:
    sys.exit("stream_gds.py: no layout for " + " ".join(missing))

# ===============================================================
# Pins
# ===============================================================

# Port shapes come out on the pin datatype only. They are copied to the
# drawing datatype of met1 to met5, so that the top's wires join them.
pin_datatype     = 16
drawing_datatype = 20
for layer_number in (68, 69, 70, 71, 72):
    pins = layout.find_layer(layer_number, pin_datatype)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, drawing_datatype)
    top.shapes(drawing).insert(top.shapes(pins))

# ===============================================================
# Write
# ===============================================================

layout.write(args.out)
print(f"stream_gds.py: wrote {args.out} with {len(list(top.each_child_cell()))} cell masters")
