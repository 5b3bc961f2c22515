# ---------------------------------------------------------------
# layout_picture.py   Picture of the routed top from its GDS
# ---------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# Metal and via layers of the routing, drawn over the cell outlines
ROUTING = {
    #  layer   datatype   colour
    "met1": (68, 20, 0x4060ff),
    "met2": (69, 20, 0xd040d0),
    "met3": (70, 20, 0x20b0b0),
    "met4": (71, 20, 0xe0a020),
    "met5": (72, 20, 0xe03030),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("output")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    layout = view.active_cellview().layout()
    view.active_cellview().cell = layout.cell(args.top)

    # The partitions and SRAMs show as outlines with their names; their
    # insides would hide the top's wiring at this scale.
    view.clear_layers()
    for name, (number, datatype, colour) in ROUTING.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name in ("met1", "met2") else 0
        view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-color", "#000000")
    view.set_config("text-visible", "true")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()

    box = layout.cell(args.top).bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
