# ---------------------------------------------------------------
# picture.py   Partition picture with ECO 2's spares and wires
# ---------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layer, datatype and colour of the background and of the marks
ROUTING = {
    "prBoundary": (235, 4, 0xc0c0c0),
    "met4": (71, 20, 0xd0c0a0),
}
MOVED  = (1002, 0, 0xf0a020)
WIRES  = (1001, 0, 0x2060ff)
SPARES = (1000, 0, 0xff2020)

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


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


def used_spares(report):
    """Spare name, type and place from the mapping report's gate table."""
    spares = []
    table = False
    for line in open(report):
        if line.startswith("Spare gates"):
            table = True
            continue
        if table and not line.strip():
            break
        words = line.split()
        if table and len(words) == 7 and words[0].isdigit():
            spares.append((words[2], words[1], float(words[4]), float(words[5])))
    return spares


def net_segments(def_file, names):
    """Wire segments (x0, y0, x1, y1 in um) of the named nets."""
    units = 1000.0
    segments = {name: [] for name in names}
    inside = False
    statement = []
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        name = text.split()[1]
        if name not in segments:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            x = y = None
            points = []
            for match in POINT.finditer(part):
                x = x if match.group(1) == "*" else float(match.group(1)) / units
                y = y if match.group(2) == "*" else float(match.group(2)) / units
                points.append((x, y))
            for first, second in zip(points, points[1:]):
                segments[name].append((*first, *second))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--map-report", required=True, help="mapping report with the spares used")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--moved", help="other nets that the route moved, one a line")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    spares = used_spares(args.map_report)
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    moved = [line.strip() for line in open(args.moved) if line.strip()] if args.moved else []
    segments = net_segments(args.def_file, changed + moved)
    drawn = sum(1 for name in changed if segments[name])
    if not spares or not drawn:
        raise SystemExit(f"picture.py: {len(spares)} spares and {drawn} routed changed nets found")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)

    # Marks wider than the wires and cells, so that each shows at this scale
    for (layer, datatype, _), names in ((MOVED, moved), (WIRES, changed)):
        index = layout.layer(layer, datatype)
        for name in names:
            for x0, y0, x1, y1 in segments[name]:
                path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 1.2, 0.6, 0.6)
                top.shapes(index).insert(path)
    index = layout.layer(SPARES[0], SPARES[1])
    for _, master, x, y in spares:
        width, height = sizes[f"sky130_fd_sc_hd__{master}"]
        top.shapes(index).insert(db.DBox(x - 1.5, y - 1.5, x + width + 1.5, y + height + 1.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.show_layout(layout, False)
    view.active_cellview_index = handle
    view.select_cell(top.cell_index(), handle)
    view.clear_layers()
    for layer, datatype, colour in list(ROUTING.values()) + [MOVED, WIRES, SPARES]:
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
    print(f"{args.output}: {len(spares)} spares in red, wires of {drawn} changed nets in blue,"
          f" {len(moved)} moved nets in orange")


if __name__ == "__main__":
    main()
