# ---------------------------------------------------------------
# spare_picture.py   Placed level with its spare groups marked
# ---------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

KINDS = {
    #  kind         fill        frame
    "die":       (0xffffff,  0x404040),
    "cell":      (0xc8d2e0,  0xc8d2e0),
    "register":  (0x5b7fb5,  0x5b7fb5),
    "macro":     (0xe8a33c,  0x8a5a10),
    "spare":     (0xd02020,  0xd02020),
    "used":      (0x10a010,  0x10a010),
}


def read_lef(paths):
    sizes = {}
    pins = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                pins[name] = set()
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pins[name].add(words[1])
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="list of spare names that a change uses, one per line")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    units, die, components = read_def(args.def_file)
    used = set(open(args.used).read().split()) if args.used else set()

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # Spares are drawn larger than life, so that single cells show.
    grow = int(1.5 * units)
    for name, master, x, y, orient in components:
        if master not in sizes or "tapvpwrvgnd" in master or master.startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
            continue
        width, height = (int(round(size * units)) for size in sizes[master])
        box = db.Box(x, y, x + width, y + height)
        if name.startswith("spare_"):
            kind = "used" if name in used else "spare"
            box = box.enlarged(grow, grow)
        elif not master.startswith("sky130_fd_sc_hd__"):
            kind = "macro"
        elif "CLK" in pins.get(master, ()) and "Q" in pins.get(master, ()):
            kind = "register"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for index, (kind, (fill, frame)) in enumerate(KINDS.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, max(height, 200))


if __name__ == "__main__":
    main()
