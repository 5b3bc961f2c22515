#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_targets.py   Layout and clock targets outside sign-off
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# Targets of the specification, section 10
UTILIZATION_TARGET = 0.54
UTILIZATION_BAND   = 0.005
CHANNEL_MAX_UM     = 30.0
INSERTION_MAX_NS   = 6.0
SKEW_INSTANCE_NS   = 0.5
SKEW_BLOCK_NS      = 0.7
TAP_SPREAD_NS      = 0.15
HOLD_SHARE_MAX     = 0.08
ASPECT_MAX         = 1.2

PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class Fault(Exception):
    pass


# ===============================================================
# LEF and DEF
# ===============================================================

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                elif words[1] == site:
                    site = None
            elif name and pin is None and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and pin is None and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((int(across) * int(step_x) / scale, site))
    if not rows:
        raise Fault(f"{path}: no rows")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Fault(f"{path}: component not understood: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        if master not in masters or masters[master]["size"] is None:
            raise Fault(f"{path}: no LEF size for {master}")
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        if place is None:
            raise Fault(f"{path}: component {name} is not placed")
        width, height = masters[master]["size"]
        x, y, orientation = place
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append({"name": name, "master": master, "class": masters[master]["class"],
                           "box": (x, y, x + width, y + height)})
    if len(components) != int(section.group(1)):
        raise Fault(f"{path}: {len(components)} components read, {section.group(1)} declared")

    return {"path": path, "die": [int(value) / scale for value in die.groups()],
            "rows": rows, "components": components}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def is_physical(component):
    return component["class"].startswith(PHYSICAL_CLASSES) or "__decap_" in component["master"]


# ===============================================================
# Utilization and hold cells
# ===============================================================

def utilization(design, sites):
    rows = 0.0
    for length, site in design["rows"]:
        if site not in sites:
            raise Fault(f"{design['path']}: no LEF size for site {site}")
        rows += length * sites[site]
    # Taps count as used area and fillers do not, as the flow counts them.
    used = sum(area(component["box"]) for component in design["components"]
               if not component["class"].startswith("CORE SPACER"))
    return used / rows


def hold_share(design):
    # Hold repair names each buffer it adds hold<N>.
    cells = [component for component in design["components"]
             if component["class"].startswith("CORE") and not is_physical(component)]
    if not cells:
        raise Fault(f"{design['path']}: no standard cells")
    hold = [component for component in cells if re.fullmatch(r"hold\d+", component["name"])]
    cell_area = sum(area(component["box"]) for component in cells)
    hold_area = sum(area(component["box"]) for component in hold)
    return len(hold), hold_area, hold_area / cell_area


# ===============================================================
# Channels
# ===============================================================

SIDES = {
    "north": (1, 3, +1),
    "south": (1, 1, -1),
    "east":  (0, 2, +1),
    "west":  (0, 0, -1),
}


def channels(design):
    """The clear width beside each side of every partition: the distance to
    the nearest cell, macro, partition or die edge that faces the side."""
    die = design["die"]
    partitions = {component["name"]: component for component in design["components"]
                  if component["name"] in PARTITIONS}
    missing = [name for name in PARTITIONS if name not in partitions]
    if missing:
        raise Fault(f"{design['path']}: no partition {', '.join(missing)}")
    obstacles = [component for component in design["components"] if not is_physical(component)]

    found = []
    for name in PARTITIONS:
        box = partitions[name]["box"]
        for side, (axis, edge, direction) in SIDES.items():
            across = 1 - axis
            low, high = box[across], box[across + 2]
            face = box[edge]
            width = (die[edge] - face) * direction
            neighbour = "die edge"
            for other in obstacles:
                if other["name"] == name:
                    continue
                other_box = other["box"]
                if other_box[across + 2] <= low + 1e-3 or other_box[across] >= high - 1e-3:
                    continue
                near = other_box[axis] if direction > 0 else other_box[axis + 2]
                gap = (near - face) * direction
                if gap < -1e-3:
                    continue
                if gap < width:
                    width = max(gap, 0.0)
                    neighbour = other["name"] if other["class"].startswith("BLOCK") else "cells"
            found.append((name, side, width, neighbour))
    return found


# ===============================================================
# Clock arrivals
# ===============================================================

def read_arrivals(path):
    if not os.path.isfile(path):
        raise Fault(f"missing {path}")
    sinks = defaultdict(list)
    taps = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 6 or words[0] not in ("register", "macro", "tap"):
            raise Fault(f"{path}:{number}: not understood: {text}")
        kind, clock, instance, early, late, pin = words
        try:
            early, late = float(early), float(late)
        except ValueError:
            raise Fault(f"{path}:{number}: no arrival: {text}")
        if kind in ("register", "macro"):
            sinks[(clock, instance)].append((early, late, pin))
        elif kind == "tap":
            taps[pin] = (instance, early, late)
    return sinks, taps


def clock_targets(sinks, taps, results):
    vector = [(clock, instance) for clock, instance in sinks if clock == "clk_vec"]
    absent = [instance for instance in PARTITIONS + ["top"] if ("clk_vec", instance) not in vector]
    if absent:
        raise Fault(f"no clk_vec register arrivals for {', '.join(absent)}")

    latest = max((late, pin) for group in sinks.values() for _, late, pin in group)
    results.append(("insertion delay", f"{latest[0]:.3f} ns", f"at most {INSERTION_MAX_NS} ns",
                    latest[0] <= INSERTION_MAX_NS, f"latest, late derate, at {latest[1]}"))

    # Skew is the spread of the arrivals midway between early and late over
    # every clock sink, registers and SRAM clock pins alike, since the
    # derates are margin that flat timing holds separately.
    worst = None
    for (clock, instance), group in sorted(sinks.items()):
        spread, detail = arrival_spread(group)
        if worst is None or spread > worst[0]:
            worst = (spread, f"{clock} in {instance}, {detail}")
    results.append(("skew within an instance", f"{worst[0]:.3f} ns", f"at most {SKEW_INSTANCE_NS} ns",
                    worst[0] <= SKEW_INSTANCE_NS, worst[1]))

    worst = None
    for clock in sorted({clock for clock, _ in sinks}):
        group = [sink for (other, _), found in sinks.items() if other == clock for sink in found]
        spread, detail = arrival_spread(group)
        if worst is None or spread > worst[0]:
            worst = (spread, f"{clock}, {detail}")
    results.append(("skew across the block", f"{worst[0]:.3f} ns", f"at most {SKEW_BLOCK_NS} ns",
                    worst[0] <= SKEW_BLOCK_NS, worst[1]))

    instances = {instance for instance, _, _ in taps.values()}
    if instances != set(PARTITIONS):
        raise Fault(f"tap arrivals for {', '.join(sorted(instances)) or 'no partition'}, "
                    f"not for all four partitions")
    middles = {pin: (early + late) / 2 for pin, (_, early, late) in taps.items()}
    spread = max(middles.values()) - min(middles.values())
    detail = ", ".join(f"{taps[pin][0]} {middle:.3f}" for pin, middle in sorted(middles.items()))
    results.append(("tap arrivals", f"{spread:.3f} ns apart", f"within {TAP_SPREAD_NS} ns",
                    spread <= TAP_SPREAD_NS, detail))


def arrival_spread(group):
    middles = sorted(((early + late) / 2, pin) for early, late, pin in group)
    first, last = middles[0], middles[-1]
    return last[0] - first[0], f"{first[1]} {first[0]:.3f} to {last[1]} {last[0]:.3f}"


def clock_table(sinks, taps):
    """Arrivals at the clock pins of each instance, and at each tap."""
    lines = ["Clock arrivals by instance, late and middle (ns)",
             f"  {'clock':<8} {'instance':<9} {'pins':>6} {'earliest':>9} {'latest':>9} {'mean':>9} {'skew':>9}"]
    for (clock, instance), group in sorted(sinks.items()):
        lates = [late for _, late, _ in group]
        middles = [(early + late) / 2 for early, late, _ in group]
        lines.append(f"  {clock:<8} {instance:<9} {len(group):>6} {min(lates):9.3f} {max(lates):9.3f} "
                     f"{sum(lates) / len(lates):9.3f} {max(middles) - min(middles):9.3f}")
    lines += ["", "Tap arrivals (ns)", f"  {'pin':<28} {'early':>9} {'late':>9}"]
    for pin, (_, early, late) in sorted(taps.items()):
        lines.append(f"  {pin:<28} {early:9.3f} {late:9.3f}")
    return lines


# ===============================================================
# Report
# ===============================================================

def attempt(results, name, target, work):
    try:
        work()
    except (Fault, OSError) as fault:
        results.append((name, "-", target, False, str(fault)))


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    results = []
    try:
        masters, sites = read_lef(arguments.lef)
    except OSError as fault:
        print(f"FAIL targets - LEF not read: {fault}")
        return 1

    layouts = {}
    for level, path in (("partition", arguments.partition_def), ("top", arguments.top_def)):
        try:
            layouts[level] = read_def(path, masters)
        except FileNotFoundError:
            layouts[level] = Fault(f"missing {path}")
        except (Fault, OSError) as fault:
            layouts[level] = fault

    def layout(level):
        if isinstance(layouts[level], Exception):
            raise layouts[level]
        return layouts[level]

    # Utilization
    def check_utilization():
        used = utilization(layout("partition"), sites)
        results.append(("partition utilization", f"{100 * used:.1f} %", utilization_limit,
                        abs(used - UTILIZATION_TARGET) <= UTILIZATION_BAND, "cells and taps over the rows, routed"))

    # The target is reached within one row of the outline.
    utilization_limit = (f"{100 * (UTILIZATION_TARGET - UTILIZATION_BAND):.1f} "
                         f"to {100 * (UTILIZATION_TARGET + UTILIZATION_BAND):.1f} %")
    attempt(results, "partition utilization", utilization_limit, check_utilization)

    # Near-square outline
    def check_aspect():
        x0, y0, x1, y1 = layout("top")["die"]
        width, height = x1 - x0, y1 - y0
        ratio = max(width, height) / min(width, height)
        results.append(("die aspect ratio", f"{ratio:.3f}", f"at most {ASPECT_MAX}", ratio <= ASPECT_MAX,
                        f"{width:.2f} x {height:.2f} um"))

    attempt(results, "die aspect ratio", f"at most {ASPECT_MAX}", check_aspect)

    # Channels
    def check_channels():
        found = channels(layout("top"))
        widest = max(found, key=lambda entry: entry[2])
        over = [entry for entry in found if entry[2] > CHANNEL_MAX_UM]
        detail = f"{widest[0]} {widest[1]} side to {widest[3]}"
        if over:
            detail += "; over: " + ", ".join(f"{name} {side} {width:.1f} um" for name, side, width, _ in over)
        results.append(("plain channel", f"{widest[2]:.1f} um", f"at most {CHANNEL_MAX_UM:.0f} um",
                        not over, detail))
        for name, side, width, neighbour in found:
            channel_lines.append(f"  {name:<8} {side:<6} {width:8.2f} um  to {neighbour}")

    channel_lines = []
    attempt(results, "plain channel", f"at most {CHANNEL_MAX_UM:.0f} um", check_channels)

    # Clock tree
    def check_clocks():
        sinks, taps = read_arrivals(arguments.arrivals)
        clock_targets(sinks, taps, results)
        clock_lines.extend(clock_table(sinks, taps))

    clock_lines = []

    try:
        check_clocks()
    except (Fault, OSError) as fault:
        for name, target in (("insertion delay", f"at most {INSERTION_MAX_NS} ns"),
                             ("skew within an instance", f"at most {SKEW_INSTANCE_NS} ns"),
                             ("skew across the block", f"at most {SKEW_BLOCK_NS} ns"),
                             ("tap arrivals", f"within {TAP_SPREAD_NS} ns")):
            results.append((name, "-", target, False, str(fault)))

    # Hold buffers
    for level in ("partition", "top"):
        def check_hold(level=level):
            count, hold_area, share = hold_share(layout(level))
            results.append((f"hold buffers, {level}", f"{100 * share:.2f} %", f"under {100 * HOLD_SHARE_MAX:.0f} %",
                            share < HOLD_SHARE_MAX, f"{count} cells, {hold_area:.1f} um2"))

        attempt(results, f"hold buffers, {level}", f"under {100 * HOLD_SHARE_MAX:.0f} %", check_hold)

    # Verdict
    lines = [f"{'Target':<26} {'Result':>16}  {'Limit':<16} {'':<4}  Detail"]
    for name, figure, target, passed, detail in results:
        lines.append(f"{name:<26} {figure:>16}  {target:<16} {'pass' if passed else 'FAIL':<4}  {detail}")
    if channel_lines:
        lines += ["", "Clear width beside each partition side"] + channel_lines
    if clock_lines:
        lines += [""] + clock_lines
    failed = [entry for entry in results if not entry[3]]
    met = len(results) - len(failed)
    figure = f"{met}/{len(results)}"
    if failed:
        verdict = f"FAIL targets {figure} " + "; ".join(f"{name}: {detail if figure_ == '-' else figure_}"
                                                       for name, figure_, _, _, detail in failed)
    else:
        verdict = f"PASS targets {figure}"
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines))
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
