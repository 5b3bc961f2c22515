# ---------------------------------------------------------------
# picture.py   Partition picture with the ECO's cells marked
# ---------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# Layer, datatype and colour of the background: the cell area and the
# met4 straps, drawn faintly under the marks
ROUTING = {
    "prBoundary": (235, 4, 0xc0c0c0),
    "met4": (71, 20, 0xd0c0a0),
}
ADDED   = (1000, 0, 0xff2020)
REMOVED = (1001, 0, 0x20c020)


def cell_sizes(lef):
    sizes = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_file, pattern):
    cells = []
    units = 1000.0
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = COMPONENT.match(line)
        if match and pattern(match.group(1)):
            cells.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--start-def", required=True, help="layout before the ECO")
    parser.add_argument("--removed", required=True, help="names of the removed cells, one a line")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    removed = {line.strip() for line in open(args.removed) if line.strip()}
    added = placed_cells(args.def_file, lambda name: name.startswith("eco1_"))
    gone = placed_cells(args.start_def, lambda name: name.replace("\\", "") in removed)
    if not added or len(gone) != len(removed):
        raise SystemExit(f"picture.py: {len(added)} added cells, {len(gone)} of {len(removed)} removed cells found")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)

    # Marks a little larger than the cells, so that each shows at this scale
    for (layer, datatype, _), cells in ((ADDED, added), (REMOVED, gone)):
        index = layout.layer(layer, datatype)
        for master, x, y in cells:
            width, height = sizes[master]
            box = db.DBox(x - 1.5, y - 1.5, x + width + 1.5, y + height + 1.5)
            top.shapes(index).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.show_layout(layout, False)
    view.active_cellview_index = handle
    view.select_cell(top.cell_index(), handle)
    view.clear_layers()
    for layer, datatype, colour in list(ROUTING.values()) + [REMOVED, ADDED]:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if layer >= 1000 else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    bounds = top.dbbox()
    height = int(args.width * bounds.height() / bounds.width()) + 1
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {len(added)} added cells in red, {len(gone)} removed cells in green")


if __name__ == "__main__":
    main()
