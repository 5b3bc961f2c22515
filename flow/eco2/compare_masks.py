# ---------------------------------------------------------------
# compare_masks.py   Layer-by-layer XOR of two partition GDS files
# ---------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# sky130 GDS numbers of the layers named in the report
NAMES = {
    (64, 20): "nwell", (64, 44): "pwell", (64, 5): "nwell label", (64, 16): "nwell pin",
    (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon",
    (67, 20): "li1", (67, 44): "mcon", (67, 16): "li1 pin", (67, 5): "li1 label",
    (68, 20): "met1", (68, 44): "via", (68, 16): "met1 pin", (68, 5): "met1 label",
    (69, 20): "met2", (69, 44): "via2", (69, 16): "met2 pin", (69, 5): "met2 label",
    (70, 20): "met3", (70, 44): "via3", (70, 16): "met3 pin", (70, 5): "met3 label",
    (71, 20): "met4", (71, 44): "via4", (71, 16): "met4 pin", (71, 5): "met4 label",
    (72, 20): "met5", (75, 20): "hvi", (78, 44): "hvtp", (81, 4): "areaid.sc",
    (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (125, 44): "lvtn", (235, 4): "prBoundary",
}

# Layers that a metal-only change must leave alone: the wells, diffusion,
# poly, their contacts and implants, li1 with its pins and labels, and
# met4 and via3 of the partition. mcon is not among them, since every new
# or removed join to a spare's li1 pin has one.
BASE_NUMBERS = {64, 65, 66, 75, 78, 93, 94, 95, 125}
FIXED = {(67, 20), (67, 16), (67, 5), (70, 44), (71, 20), (71, 16), (71, 5)}


def protected(layer, datatype):
    return layer in BASE_NUMBERS or (layer, datatype) in FIXED


def name(layer, datatype):
    return NAMES.get((layer, datatype), f"{layer}/{datatype}")


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"compare_masks.py: {path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout after the change")
    parser.add_argument("--reference", required=True, help="layout before the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout, top = read(args.gds, args.top)
    reference, reference_top = read(args.reference, args.top)
    if abs(layout.dbu - reference.dbu) > 1e-12:
        sys.exit(f"compare_masks.py: database units differ ({layout.dbu} and {reference.dbu})")

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[0] = index
    for index in reference.layer_indexes():
        info = reference.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[1] = index

    rows = []
    refused = []
    for key in sorted(layers):
        new_index, old_index = layers[key]
        new = db.Region(top.begin_shapes_rec(new_index)) if new_index is not None else db.Region()
        old = db.Region(reference_top.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
        difference = (new ^ old).merged()
        area = difference.area() * layout.dbu * layout.dbu
        if difference.is_empty():
            continue
        kind = "protected" if protected(*key) else "metal"
        rows.append(f"{name(*key):<14} {key[0]:>4}/{key[1]:<4} {area:>14.3f} {difference.count():>9} {kind}")
        if kind == "protected":
            refused.append(name(*key))

    lines = [f"Layers that differ between {args.gds} and {args.reference}", "",
             f"{'layer':<14} {'gds':>9} {'area um2':>14} {'polygons':>9} kind"]
    lines += rows or ["(none)"]
    lines.append("")
    if refused:
        lines.append(f"FAIL masks: {len(refused)} protected layers differ: {', '.join(refused)}")
    else:
        lines.append(f"PASS masks: {len(rows)} metal layers differ, no protected layer does")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
