#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_report.py   Spare cells of a routed level and their reach
# ---------------------------------------------------------------
import argparse
import math
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(?:tie(?:_\d+)?|(\w+)_\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Fault(Exception):
    pass


# ===============================================================
# Inputs
# ===============================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(spare_\w+)\s+(\{[^{}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    for name in ("spare_library", "spare_cells", "spare_tie", "spare_flop", "spare_reach"):
        if name not in settings:
            raise Fault(f"{path}: {name} is not set")
    return settings


def read_sizes(paths):
    sizes = {}
    pins = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = set()
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pins[master].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, pins


def read_def(path):
    units = None
    components = []
    nets = {}
    section = None
    statement = ""
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("COMPONENTS"):
            section = "components"
        elif text.startswith("NETS"):
            section = "nets"
        elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
        elif section:
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip(), ""
            if section == "components":
                match = COMPONENT.match(body)
                if not match:
                    if "UNPLACED" in body:
                        raise Fault(f"{path}:{number}: unplaced component: {body[:80]}")
                    raise Fault(f"{path}:{number}: component not understood: {body[:80]}")
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x), int(y), orientation))
            else:
                name = body.split()[1]
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split(" + ")[0])
    if units is None:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, nets


# ===============================================================
# Report
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--regions", help="group plan written by the placement stage; registers outside are left out")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    library = settings["spare_library"]
    counts = dict(zip(settings["spare_cells"][0::2], map(int, settings["spare_cells"][1::2])))
    kinds = [library + cell for cell in counts] + [library + settings["spare_flop"]]
    tie = library + settings["spare_tie"]
    reach = float(settings["spare_reach"])
    sizes, pins = read_sizes(args.lef)
    units, components, nets = read_def(args.def_path)

    regions = None
    if args.regions:
        regions = []
        for line in open(args.regions):
            words = line.split()
            if words and words[0] == "region":
                regions.append(tuple(float(word) for word in words[1:5]))
        if not regions:
            raise Fault(f"{args.regions}: no region lines")

    # Spares by group, registers by place
    spares = []
    masters = {}
    registers = []
    for name, master, x, y, _ in components:
        if master not in sizes:
            raise Fault(f"{master} of {name} is in no LEF given")
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            # A free spare flop may have been resized by repair, so the type
            # is taken from the name the placement stage gave it.
            kind = library + (match.group(2) or settings["spare_tie"])
            masters[name] = master
            spares.append((int(match.group(1)), name, kind, x / units, y / units, centre))
        elif "CLK" in pins[master] and ("Q" in pins[master] or "Q_N" in pins[master]):
            if regions is None or any(x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1
                                      for x0, y0, x1, y1 in regions):
                registers.append((name, centre))
    if not spares:
        raise Fault(f"{args.def_path}: no spare cells")
    if not registers:
        raise Fault(f"{args.def_path}: no registers in the spare regions")

    # Connections: inputs on the group's ties, outputs open
    loads = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            loads[(instance, pin)] = net
    problems = []
    for group, name, kind, _, _, _ in spares:
        if kind == tie:
            continue
        master = masters[name]
        for pin in sorted(pins[master]):
            net = loads.get((name, pin))
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            if pin in ("X", "Y", "Q", "Q_N"):
                if net and kind != library + settings["spare_flop"]:
                    problems.append(f"{name}/{pin} drives {net}")
            elif pin in ("CLK", "SCE", "SCD"):
                if not net:
                    problems.append(f"{name}/{pin} is open")
            elif not re.fullmatch(rf"spare_{group:02d}_(lo|hi)(_\d+)?", net or ""):
                problems.append(f"{name}/{pin} is on {net}, not on its group's tie")

    # Reach of each type
    worst = {}
    for kind in kinds:
        places = [centre for _, _, master, _, _, centre in spares if master == kind]
        if not places:
            raise Fault(f"no spare {kind}")
        far = max(((min(math.dist(centre, place) for place in places), name) for name, centre in registers))
        worst[kind] = far
        if far[0] > reach:
            problems.append(f"{far[1]} lies {far[0]:.1f} um from the nearest {kind}, over the reach of {reach} um")

    groups = sorted({group for group, *_ in spares})
    area = sum(sizes[master][0] * sizes[master][1] for master in masters.values())
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.level}, written by flow/r21/spare_report.py from {args.def_path}\n")
        out.write(f"# {len(spares)} cells in {len(groups)} groups, {area:.1f} um2; "
                  f"{len(registers)} registers each within {reach} um of every type\n")
        for kind in kinds:
            distance, name = worst[kind]
            number = sum(1 for spare in spares if spare[2] == kind)
            out.write(f"# {kind:28s} {number:4d} cells, farthest register {distance:6.1f} um ({name})\n")
        resized = sorted(name for _, name, kind, *_ in spares if masters[name] != kind)
        for name in resized:
            out.write(f"# {name} was resized by repair to {masters[name]}\n")
        out.write(f"# {'name':28s} {'type':28s} {'group':>5s} {'x_um':>9s} {'y_um':>9s}\n")
        for group, name, master, x, y, _ in sorted(spares):
            out.write(f"{name:30s} {masters[name]:28s} {group:5d} {x:9.2f} {y:9.2f}\n")
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        raise Fault(f"{len(problems)} problems")
    print(f"PASS spares {args.level}: {len(spares)} cells in {len(groups)} groups, {area:.1f} um2, "
          f"every register within {reach} um of each type")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as error:
        print(f"FAIL spare_report.py: {error}")
        sys.exit(1)
