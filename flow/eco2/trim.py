#!/usr/bin/env python3
# ---------------------------------------------------------------
# trim.py   Wire of a net cut back from a pin that it loses
# ---------------------------------------------------------------
#
# A net that loses a pin in a metal-only change must leave that pin's
# metal, and the patch would otherwise lay the whole net anew. Where the
# net has wires on the kept layers (met4 and via3), which must not change,
# this script instead removes only the branch of its wire that runs from
# the lost pin to the first junction with the rest of the net, and of that
# only the parts on li1, mcon, met1, via, met2 and via2, so that no metal
# of the net touches the pin and the rest stays as an open end on the
# driver's side. A via2 that is removed leaves its met3 landing as a
# patch, so that met3 keeps its shapes and its minimum area. The rest of
# the DEF is copied unchanged.
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import map as eco_map  # noqa: E402


def fail(reason):
    sys.exit(f"trim.py: {reason}")


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")



class Part:
    """One path of a net's routing: a line of the DEF from '+ ROUTED' or
    'NEW' up to the next."""

    def __init__(self, number, text, layer, points, via, rect):
        self.number = number
        self.text = text
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.nodes = set()


def read_via_rects(path):
    """Shape of each technology via on each of its layers, in nm."""
    rects = {}
    via = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            rects[via] = {}
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and layer and words[0] == "RECT":
            rects[via][layer] = tuple(round(float(word) * 1000) for word in words[1:5])
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    return rects


def read_pins(lef_paths):
    """Bounding box of each pin of each cell, on the layers below met2."""
    boxes = {}
    for path in lef_paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                boxes[macro] = {"size": (0.0, 0.0)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                boxes[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer in ("li1", "met1"):
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                old = boxes[macro].get(pin)
                boxes[macro][pin] = (x0, y0, x1, y1) if old is None else \
                    (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return boxes


def pin_box(layout, boxes, instance, pin):
    """A placed pin's box in database units."""
    entry = layout.components.get(instance)
    if entry is None or entry[2] is None:
        fail(f"instance {instance} is not placed")
    _, master, (x, y, orient) = entry
    if master not in boxes or pin not in boxes[master]:
        fail(f"no LEF box for {master}/{pin}")
    width, height = boxes[master]["size"]
    x0, y0, x1, y1 = boxes[master][pin]
    if orient not in eco_map.ORIENTATIONS:
        fail(f"instance {instance} has orientation {orient}, which is not handled")
    corners = [eco_map.ORIENTATIONS[orient](px, py, width, height) for px, py in ((x0, y0), (x1, y1))]
    units = layout.units
    return (round((x + min(c[0] for c in corners)) * units), round((y + min(c[1] for c in corners)) * units),
            round((x + max(c[0] for c in corners)) * units), round((y + max(c[1] for c in corners)) * units))


def parse_routing(name, lines, via_layers):
    """The routed parts of one net statement, by line."""
    parts = []
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("+ ROUTED"):
            body = text[len("+ ROUTED"):]
        elif text.startswith("NEW "):
            body = text[len("NEW"):]
        else:
            continue
        body = body.rstrip(";").strip()
        words = body.split()
        layer = words[0]
        rest = body[len(layer):]
        points = []
        x = y = None
        for match in POINT.finditer(rest.split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        tail = POINT.sub(" ", rest.split("RECT")[0]).split()
        via = None
        for word in tail:
            if word in via_layers:
                via = word
            elif word not in ("MASK",) and not word.isdigit():
                fail(f"net {name}: unparsed routing word {word!r} in {text[:100]}")
        rect = "RECT" in rest
        if not points:
            fail(f"net {name}: routing without a point: {text[:100]}")
        parts.append(Part(number, line, layer, points, via, rect))
    return parts


def on_segment(point, first, second):
    return (min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
            and min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
            and (first[0] == second[0] or first[1] == second[1]))


def trim_net(name, lines, lost_boxes, other_boxes, kept, cut, landing, via_layers, via_rects):
    """Lines of one net statement with the branch to each lost pin removed,
    and the number of parts removed."""
    parts = parse_routing(name, lines, via_layers)
    if not parts:
        fail(f"net {name} has no routing to trim")

    # Nodes are (layer, x, y). A part touches the nodes at its points on
    # its layer, the far layer of its via at its last point, and every
    # node of its layer that lies on one of its segments.
    for part in parts:
        for point in part.points:
            part.nodes.add((part.layer, *point))
        if part.via:
            for layer in via_layers[part.via]:
                part.nodes.add((layer, *part.points[-1]))
    all_nodes = set().union(*(part.nodes for part in parts))
    for part in parts:
        for first, second in zip(part.points, part.points[1:]):
            for node in all_nodes:
                if node[0] == part.layer and on_segment(node[1:], first, second):
                    part.nodes.add(node)
    touching = defaultdict(set)
    for index, part in enumerate(parts):
        for node in part.nodes:
            touching[node].add(index)

    def inside(node, box):
        return node[0] in ("li1", "met1", "mcon") and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]

    def kept_part(part):
        return part.layer in kept or bool(part.via and via_layers[part.via] & kept)

    def cut_part(part):
        return part.layer in cut and (not part.via or via_layers[part.via] <= cut | {landing})

    removed = set()
    for box in lost_boxes:
        start = {index for node, indices in touching.items() if inside(node, box) for index in indices}
        if not start:
            fail(f"net {name}: no wire reaches its lost pin at {box}")
        queue = sorted(start)
        while queue:
            index = queue.pop()
            if index in removed:
                continue
            part = parts[index]
            if kept_part(part):
                if index in start:
                    fail(f"net {name}: the lost pin is reached by a kept layer ({part.text.strip()[:80]})")
                continue
            if any(inside(node, other) for node in part.nodes for other in other_boxes):
                fail(f"net {name}: the branch to the lost pin reaches another pin")
            # Only the cut layers are removed: the open end keeps its vias
            # and landings above, and with them each layer's minimum area.
            if not cut_part(part):
                continue
            removed.add(index)
            for node in part.nodes:
                rest = touching[node] - removed
                # A node with one other part continues the branch; with
                # more it is a junction, where the branch ends.
                if len(rest) == 1:
                    queue.extend(rest)
        left = [node for index, part in enumerate(parts) if index not in removed
                for node in part.nodes if inside(node, box)]
        if left:
            fail(f"net {name}: wire at {left[0]} still reaches its lost pin")

    # A removed via that stood on the landing layer leaves its landing
    # there as a patch, so that the landing layer does not change.
    patches = []
    for index in sorted(removed):
        part = parts[index]
        if part.via and landing in via_layers[part.via]:
            if part.via not in via_rects or landing not in via_rects[part.via]:
                fail(f"net {name}: via {part.via} has no {landing} shape in the technology LEF")
            x0, y0, x1, y1 = via_rects[part.via][landing]
            x, y = part.points[-1]
            patches.append(f"      NEW {landing} ( {x} {y} ) RECT ( {x0} {y0} {x1} {y1} )\n")

    kept_lines = set(range(len(lines))) - {parts[index].number for index in removed}
    out = [line for number, line in enumerate(lines) if number in kept_lines]
    out[-1:] = [out[-1].rstrip().rstrip(";").rstrip() + "\n"] + patches if patches else out[-1:]

    # The first routed line must start with '+ ROUTED'.
    for number, line in enumerate(out):
        stripped = line.lstrip()
        if stripped.startswith("+ ROUTED"):
            break
        if stripped.startswith("NEW "):
            out[number] = line.replace("NEW ", "+ ROUTED ", 1)
            break
    # The statement ends with ';' on its last line.
    if not out[-1].rstrip().endswith(";"):
        out[-1] = out[-1].rstrip("\n") + " ;\n"
    for number in range(len(out) - 1):
        if out[number].rstrip().endswith(";"):
            out[number] = out[number].rstrip().rstrip(";").rstrip() + "\n"
    return out, len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trims", required=True, help="lines 'net instance pin': the pin that the net loses")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep-layers", nargs="+", required=True)
    parser.add_argument("--cut-layers", nargs="+", default=["li1", "mcon", "met1", "via", "met2", "via2"],
                        help="layers of the branch that are removed")
    parser.add_argument("--landing", default="met3",
                        help="layer above the cut, where a removed via leaves its landing as a patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    routing_layers, tech_vias = eco_map.read_tech_lef(arguments.tech_lef)
    layout = eco_map.read_def(arguments.def_file, routing_layers, tech_vias)
    via_layers = dict(tech_vias)
    text = open(arguments.def_file).read().splitlines(keepends=True)
    in_vias = False
    for line in text:
        if line.startswith("VIAS "):
            in_vias = True
        elif line.startswith("END VIAS"):
            in_vias = False
        elif in_vias and "LAYERS" in line:
            words = line.split()
            at = words.index("LAYERS")
            via_layers[words[1]] = set(words[at + 1:at + 4])
    boxes = read_pins(arguments.lef)
    kept = set(arguments.keep_layers)
    cut = set(arguments.cut_layers)
    if (cut | {arguments.landing}) & kept:
        fail("a layer is both cut and kept")
    via_rects = read_via_rects(arguments.tech_lef)

    lost = defaultdict(list)
    for number, line in enumerate(open(arguments.trims), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            fail(f"{arguments.trims}:{number}: expected 'net instance pin'")
        lost[words[0]].append((words[1], words[2]))

    # Net statements of the NETS section
    start = next(number for number, line in enumerate(text) if line.startswith("NETS "))
    end = next(number for number, line in enumerate(text) if line.strip() == "END NETS")
    out = text[:start + 1]
    report = []
    statement = []
    done = set()
    for line in text[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = statement[0].split()[1]
        if name in lost:
            pins = eco_map.DEF_CONNECTION.findall(" ".join(statement).split(" + ")[0])
            plain_lost = {(eco_map.plain(instance), pin) for instance, pin in lost[name]}
            lost_boxes = []
            other_boxes = []
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                box = pin_box(layout, boxes, eco_map.plain(instance), pin)
                (lost_boxes if (eco_map.plain(instance), pin) in plain_lost else other_boxes).append(box)
            if len(lost_boxes) != len(plain_lost):
                fail(f"net {name} does not reach every pin listed for it")
            trimmed, count = trim_net(name, statement, lost_boxes, other_boxes, kept, cut, arguments.landing,
                                      via_layers, via_rects)
            out.extend(trimmed)
            report.append(f"{name:40s} {count:4d} parts removed, open at {', '.join(f'{i}/{p}' for i, p in lost[name])}")
            done.add(name)
        else:
            out.extend(statement)
        statement = []
    out.extend(text[end:])
    missing = sorted(set(lost) - done)
    if missing:
        fail(f"net {missing[0]} of {arguments.trims} is not in {arguments.def_file}")
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    with open(arguments.report, "w") as handle:
        handle.write(f"# Written by flow/eco2/trim.py: wires cut back from the pins that their nets lose\n")
        handle.write("\n".join(report) + "\n")
    print(f"trim.py: {len(done)} nets cut back from a lost pin, wires on {' and '.join(sorted(kept))} kept")


if __name__ == "__main__":
    main()
