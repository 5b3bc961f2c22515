# ---------------------------------------------------------------
# picture.py   Floorplan picture of a placed top DEF
# ---------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

KINDS = {
    #  kind         fill        frame       pattern
    "die":       (0xffffff,  0x404040,   0),
    "cell":      (0x9fb7d6,  0x9fb7d6,   0),
    "sram":      (0xe8a33c,  0x8a5a10,   0),
    "partition": (0x6aa86a,  0x2f5f2f,   0),
    "pin":       (0xc03030,  0xc03030,   0),
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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

    pins = []
    section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            pins.append((int(match.group(1)), int(match.group(2))))
    return units, die, components, pins


# DEF orientations under the names that the flow scripts use
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def kind_of(master, partition):
    if master.startswith("sky130_sram"):
        return "sram"
    if master == partition:
        return "partition"
    if "tapvpwrvgnd" in master:
        return None
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="xtc_quad")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS)}
    labels = layout.layer(len(KINDS), 0)

    top.shapes(layers["die"]).insert(db.Box(*die))

    # Pins are drawn larger than life, so that the rows show at this scale.
    pin_size = int(6 * units)
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    for name, master, x, y, orient in components:
        kind = kind_of(master, args.partition)
        if kind is None or master not in sizes:
            continue
        width, height = (int(round(size * units)) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        if kind in ("sram", "partition"):
            label = db.Text(name.split(".")[0] + " " + ORIENTATIONS[orient], x + width // 2, y + height // 2)
            top.shapes(labels).insert(label)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for kind, (fill, frame, pattern) in KINDS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(KINDS).index(kind)}/0"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"{len(KINDS)}/0"
    props.frame_color = 0x000000
    view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "40")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
