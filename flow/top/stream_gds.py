# ---------------------------------------------------------------
# stream_gds.py   Top DEF to GDS with cells, SRAMs and partitions
# ---------------------------------------------------------------

import argparse
import os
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
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--blocks", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ===============================================================
# Read
# ===============================================================

# LEF and layout files count from the DEF's folder, so every view is
# named here by its full path; a missing technology LEF would drop every
# signal via with only a warning. The kit's macros and the project's own
# blocks come in with the standard cells.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
layouts = args.cells + args.macros + args.blocks
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in layouts]

# The SRAM's LEF names no FOREIGN cell, and the reader would then draw the
# macro from its LEF shapes. Every macro is taken from the layout files
# under its own name instead.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds.py: {args.def_file} has no cell {args.top}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ===============================================================
# Cell layouts
# ===============================================================

# A block's GDS holds its own copies of the standard cells, which come in
# under new names (NAME$1). Each copy must match the kit's cell, and its
# instances are then moved onto that cell.
def signature(cell):
    shapes = tuple(sorted((index, cell.shapes(index).size()) for index in layout.layer_indexes()))
    return (cell.bbox(), shapes, cell.child_instances())

originals = {}
for cell in layout.each_cell():
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None or signature(original) != signature(cell):
        sys.exit(f"stream_gds.py: {cell.name} differs from the cell of its name")
    originals[cell.cell_index()] = original.cell_index()

parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in list(layout.cell(parent).each_inst()):
        if instance.cell_index in originals:
            instance.cell_index = originals[instance.cell_index]
for index in originals:
    layout.delete_cell(index)

# A cell that no GDS holds would come out with its LEF shapes alone.
drawn = set()
for path in layouts:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - drawn if not name.startswith("VIA_"))
if missing:
    sys.exit("stream_gds.py: no layout for " + " ".join(missing))

# ===============================================================
# Pins
# ===============================================================

# Port shapes come out on the pin datatype only, in the top and in the
# project's own blocks. They are copied to the drawing datatype where that
# lacks them, so that the top's wires join the blocks' pins and its own.
# The kit's macros stay exactly as shipped.
pin_datatype = 16
drawing_datatype = 20
block_names = set()
for path in args.blocks:
    library = db.Layout()
    library.read(path)
    block_names |= {cell.name for cell in library.top_cells()}

for cell in [top] + [layout.cell(name) for name in sorted(block_names & used)]:
    for layer_number in (68, 69, 70, 71, 72):
        pins = layout.find_layer(layer_number, pin_datatype)
        if pins is None:
            continue
        drawing = layout.layer(layer_number, drawing_datatype)
        bare = db.Region(cell.shapes(pins)) - db.Region(cell.shapes(drawing))
        cell.shapes(drawing).insert(bare)

# ===============================================================
# Small holes
# ===============================================================

# The router can close a loop of one net around a hole smaller than the
# deck's least hole area. Such a hole is filled in the top cell: the metal
# around it is one net, so the fill joins nothing new.
#   layer   number   least hole (um2)
HOLES = {
    "met1": (68, 0.14),
    "met2": (69, 0.14),
    "met3": (70, 0.20),
    "met4": (71, 0.20),
    "met5": (72, 0.14),
}
shapes = db.DeepShapeStore()
for name, (layer_number, least) in HOLES.items():
    drawing = layout.find_layer(layer_number, drawing_datatype)
    if drawing is None:
        continue
    metal = db.Region(top.begin_shapes_rec(drawing), shapes)
    small = metal.holes().with_area(None, round(least / layout.dbu ** 2), False)
    small.flatten()
    if small.count():
        print(f"stream_gds.py: filled {small.count()} holes on {name}")
        top.shapes(layout.layer(layer_number, drawing_datatype)).insert(small)

# ===============================================================
# Write
# ===============================================================

# Without time stamps the same layout always streams to the same bytes.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream_gds.py: wrote {args.out} with {len(used)} cell masters")
