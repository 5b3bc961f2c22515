#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py   Placed partition against its floorplan settings
# ---------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


class Fault(Exception):
    pass


# ===============================================================
# Settings
# ===============================================================

def read_settings(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*(;#.*)?", text)
        if not match:
            raise Fault(f"{path}:{number}: not understood: {text}")
        name, value = match.group(1), match.group(2)
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Fault(f"settings: {name} is not set")
    return settings[name]


# ===============================================================
# LEF and DEF
# ===============================================================

def read_lef(path):
    masters = {}
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "class": "", "pins": {}}
        elif name and words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            masters[name]["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return masters


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise Fault(f"DEF: no {keyword} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault("DEF: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise Fault("DEF: no rows")
    design["rows"] = rows

    components = {}
    for words in section(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in section(text, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, pending = [], []
        for at, word in enumerate(words):
            if word == "LAYER":
                pending.append((words[at + 1], [int(words[at + k]) / scale for k in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED"):
                x, y, orient = int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5]
                if orient != "N":
                    raise Fault(f"DEF: pin {name} has orientation {orient}, which this check does not read")
                shapes += [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in pending]
                pending = []
        if pending or not shapes:
            raise Fault(f"DEF: pin {name} is not placed")
        pins[name] = {"use": use, "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for words in section(text, "NETS"):
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
        nets[name] = [(instance, pin) for instance, pin in connections
                      if not re.fullmatch(r"-?\d+", instance)]
    design["nets"] = nets

    routed = set()
    for keyword in ("SPECIALNETS", "NETS"):
        for words in section(text, keyword):
            for at, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and words[at + 1] in LAYERS:
                    routed.add(words[at + 1])
    design["routed_layers"] = routed
    return design


# ===============================================================
# Checks
# ===============================================================

def check_utilization(design, masters, settings, report):
    rows_area = sum((end - x) * height_of_rows(design) for x, _, end in design["rows"])
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Fault(f"no LEF size for {component['master']}")
        if master["class"].startswith("CORE SPACER"):
            continue
        cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / rows_area
    ceiling = setting(settings, "utilization_ceiling")
    report.append(("utilization", f"{100 * utilization:.1f} %", f"at most {100 * ceiling:.1f} %"))
    if utilization > ceiling:
        raise Fault(f"utilization {100 * utilization:.1f} % is over the ceiling of {100 * ceiling:.1f} %")


def height_of_rows(design):
    ys = sorted({y for _, y, _ in design["rows"]})
    if len(ys) < 2:
        raise Fault("DEF: fewer than two rows")
    return ys[1] - ys[0]


def check_keepouts(design, masters, report):
    height = height_of_rows(design)
    core = [min(x for x, _, _ in design["rows"]), min(y for _, y, _ in design["rows"]),
            max(end for _, _, end in design["rows"]), max(y for _, y, _ in design["rows"]) + height]
    outside, macros = [], []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            macros.append(name)
        if component["place"] is None:
            raise Fault(f"component {name} is not placed")
        x, y, _ = component["place"]
        width, tall = master["size"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + tall > core[3] + 1e-6:
            outside.append(name)
    report.append(("cells outside the core", str(len(outside)), "none: the margin is kept free"))
    report.append(("macros", str(len(macros)), "none in the partition"))
    if outside:
        raise Fault(f"{len(outside)} cells lie in the core margin, first {outside[0]}")
    if macros:
        raise Fault(f"the partition holds macros, first {macros[0]}")


def pin_group(name, bus_widths, settings):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    if name == setting(settings, "clock_port"):
        return "clock"
    if bus in setting(settings, "middle_west"):
        return "middle_west"
    if bus in setting(settings, "middle_east"):
        return "middle_east"
    if bus.split("_")[0] in setting(settings, "channel_groups") and match:
        slices = int(setting(settings, "channel_slices"))
        return f"slice {bit // (bus_widths[bus] // slices)}"
    raise Fault(f"pin {name} belongs to no pin group")


def check_pins(design, settings, report):
    die = design["die"]
    edge = setting(settings, "pin_edge")
    if edge != "south":
        raise Fault(f"pin_edge {edge}: this check reads only the south edge of an R0 partition")
    pin_layers = setting(settings, "pin_layers")
    supply_layer = setting(settings, "supply_pin_layer")

    bus_widths = {}
    for name in design["pins"]:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bus_widths[match.group(1)] = bus_widths.get(match.group(1), 0) + 1

    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            wrong = {layer for layer, _ in pin["shapes"]} - {supply_layer}
            if wrong:
                raise Fault(f"supply pin {name} has shapes on {', '.join(sorted(wrong))}")
            continue
        for layer, box in pin["shapes"]:
            if layer not in pin_layers:
                raise Fault(f"pin {name} is on {layer}, not on {' or '.join(pin_layers)}")
            if abs(box[1] - die[1]) > 1e-6:
                raise Fault(f"pin {name} is not on the {edge} edge (lowest y {box[1]:.2f} um)")
        centre = (pin["shapes"][0][1][0] + pin["shapes"][0][1][2]) / 2
        groups.setdefault(pin_group(name, bus_widths, settings), []).append(centre)

    slices = int(setting(settings, "channel_slices"))
    order = [f"slice {k}" for k in range(slices // 2)] + ["middle_west", "clock", "middle_east"] + \
            [f"slice {k}" for k in range(slices // 2, slices)]
    for west, east in zip(order, order[1:]):
        if west not in groups or east not in groups:
            raise Fault(f"no pins in group {west if west not in groups else east}")
        if max(groups[west]) >= min(groups[east]):
            raise Fault(f"pins of {west} and {east} overlap along the edge")
    clock_x = groups["clock"][0]
    centre_x = (die[0] + die[2]) / 2
    pitch = setting(settings, "pin_pitch")
    report.append(("signal pins", str(sum(len(xs) for xs in groups.values())), f"{edge} edge, {'/'.join(pin_layers)}"))
    report.append(("clock pin", f"x = {clock_x:.2f} um", f"die centre {centre_x:.2f} um"))
    if abs(clock_x - centre_x) > pitch:
        raise Fault(f"clock pin at x = {clock_x:.2f} um is not at the middle of the edge ({centre_x:.2f} um)")


def check_layers(design, settings, report):
    top = LAYERS.index(setting(settings, "max_routing_layer"))
    used = design["routed_layers"] | {layer for pin in design["pins"].values() for layer, _ in pin["shapes"]}
    above = sorted(layer for layer in used if LAYERS.index(layer) > top)
    report.append(("layers in use", " ".join(sorted(used, key=LAYERS.index)), f"up to {LAYERS[top]}"))
    if above:
        raise Fault(f"wires or pins on {', '.join(above)}, above {LAYERS[top]}")


def check_scan(design, masters, settings, report):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def signal_pins(master, direction):
        return [pin for pin, data in masters[master]["pins"].items()
                if data["use"] == "SIGNAL" and data["direction"] == direction]

    def stage(instance):
        master = components[instance]["master"]
        inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        if inputs == ["A"] and outputs in (["X"], ["Y"]):
            return outputs[0]
        return None

    # Loads of a net, through buffers and inverters, each with its count of
    # inversions on the way.
    def loads(net):
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    found.append((instance, pin, inversions))
                elif pin == "A" and stage(instance):
                    output = stage(instance)
                    if (instance, output) in net_of:
                        stack.append((net_of[(instance, output)], inversions + (output == "Y")))
                elif masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append((instance, pin, inversions))
        return found

    scan_cells = {name for name, component in components.items()
                  if "SCD" in masters[component["master"]]["pins"]}
    chains = int(setting(settings, "scan_chains"))
    scan_in, scan_out = setting(settings, "scan_in_port"), setting(settings, "scan_out_port")
    patterns = setting(settings, "sync_first_stage")
    lengths, stitched = [], set()
    for chain in range(chains):
        start = f"{scan_in}[{chain}]"
        if ("PIN", start) not in net_of:
            raise Fault(f"no net on {start}")
        net, length = net_of[("PIN", start)], 0
        while True:
            following = loads(net)
            scan_inputs = [instance for instance, pin, _ in following if pin == "SCD"]
            if len(scan_inputs) > 1:
                raise Fault(f"chain {chain} forks after {length} cells")
            if not scan_inputs:
                break
            cell = scan_inputs[0]
            if cell in stitched:
                raise Fault(f"chain {chain} comes back to {cell}")
            stitched.add(cell)
            length += 1
            last = cell
            if (cell, "Q") not in net_of:
                raise Fault(f"chain {chain} ends at {cell}, whose Q is open")
            net = net_of[(cell, "Q")]
        if ("PIN", f"{scan_out}[{chain}]") not in [(instance, pin) for instance, pin, _ in following]:
            raise Fault(f"chain {chain} does not reach {scan_out}[{chain}] after {length} cells")
        if length == 0:
            raise Fault(f"chain {chain} holds no scan cell")
        if any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern) for pattern in patterns):
            raise Fault(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)

    missing = scan_cells - stitched
    if missing:
        raise Fault(f"{len(missing)} scan cells are on no chain, first {sorted(missing)[0]}")
    if max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        raise Fault(f"chains are unbalanced: {lengths}")

    enable = setting(settings, "scan_enable")
    if ("PIN", enable) not in net_of:
        raise Fault(f"no net on {enable}")
    enabled = {instance for instance, pin, inversions in loads(net_of[("PIN", enable)])
               if pin == "SCE" and inversions % 2 == 0}
    if scan_cells - enabled:
        raise Fault(f"{len(scan_cells - enabled)} scan cells miss {enable}, first {sorted(scan_cells - enabled)[0]}")
    report.append(("scan chains", " ".join(str(length) for length in lengths), f"{chains} chains, balanced"))
    report.append((f"{enable} loads", f"{len(enabled)} SCE pins", f"every one of {len(scan_cells)} scan cells"))


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed partition against its floorplan settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    # Anything that stops a check, such as a settings line that is not
    # understood or a DEF section that is missing, fails like a broken rule.
    report = []
    try:
        settings = read_settings(arguments.settings)
        masters = {}
        for lef in arguments.lef:
            masters.update(read_lef(lef))
        design = read_def(arguments.def_file)
        check_utilization(design, masters, settings, report)
        check_keepouts(design, masters, report)
        check_pins(design, settings, report)
        check_layers(design, settings, report)
        check_scan(design, masters, settings, report)
    except (Fault, OSError, KeyError, ValueError, IndexError) as fault:
        for item in report:
            print(f"{item[0]:<24} {item[1]:<24} {item[2]}")
        print(f"FAIL {type(fault).__name__ if not isinstance(fault, Fault) else 'check'}: {fault}")
        return 1

    for item in report:
        print(f"{item[0]:<24} {item[1]:<24} {item[2]}")
    print("PASS floorplan and scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
