#!/usr/bin/env python3
# ---------------------------------------------------------------
# sram_views.py   Bounded SRAM Liberty views at ss and ff
# ---------------------------------------------------------------
"""Writes slow and fast Liberty views of the table SRAM from the kit's
typical view, the kit's cell ratios and the transistor-level measurements.

The bound is derived in the specification, section 14.3. A missing input,
an unread line or a measurement that did not run stops the script."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

# ===============================================================
# Corners
# ===============================================================

CORNERS = {
    "ss_100C_1v60": {"role": "slow", "volts": 1.60, "celsius": 100.0},
    "ff_n40C_1v95": {"role": "fast", "volts": 1.95, "celsius": -40.0},
}
TYPICAL = "tt_025C_1v80"


def fail(message):
    print(f"sram_views: {message}", file=sys.stderr)
    sys.exit(1)


# ===============================================================
# Kit cell ratios
# ===============================================================

def cell_table(text, cell, table):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"cell {cell} not found")
    end = text.find("cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    where = body.find(table)
    if where < 0:
        fail(f"{cell} has no {table} table")
    match = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\).*?index_2\s*\(\s*\"([^\"]*)\"\s*\).*?values\s*\((.*?)\)\s*;",
                      body[where:], re.S)
    if not match:
        fail(f"{cell} {table} table not understood")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return slews, loads, rows


def interpolate(points, values, where):
    for index in range(len(points) - 1):
        if points[index] <= where <= points[index + 1]:
            share = (where - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    fail(f"load {where} outside the table")


def cell_ratios(library_dir, cells, points):
    """Ratios of cell_rise at each corner to typical over the first load
    points of the smallest input slew. The corners' load points differ, so
    each point is compared both at equal load and at equal table position,
    and the extremes of both are kept."""
    texts = {}
    for corner in [TYPICAL, *CORNERS]:
        path = Path(library_dir) / f"sky130_fd_sc_hd__{corner}.lib"
        if not path.is_file():
            fail(f"missing {path}")
        texts[corner] = path.read_text()
    ratios = {}
    for corner in CORNERS:
        values = []
        for cell in cells:
            name = f"sky130_fd_sc_hd__{cell}"
            typical_slews, typical_loads, typical = cell_table(texts[TYPICAL], name, "cell_rise")
            corner_slews, corner_loads, other = cell_table(texts[corner], name, "cell_rise")
            if typical_slews[0] != corner_slews[0]:
                fail(f"{name} first input slew differs between {TYPICAL} and {corner}")
            for index, load in enumerate(typical_loads[:points]):
                values.append(interpolate(corner_loads, other[0], load) / typical[0][index])
                values.append(other[0][index] / typical[0][index])
        ratios[corner] = (min(values), max(values))
    return ratios


# ===============================================================
# Measurements
# ===============================================================

# Corners of the decks (sram/make_decks.py) by sign-off corner
DECK_CORNER = {"ss_100C_1v60": "ss_100c", "ff_n40C_1v95": "ff_m40c"}

ACCESS  = ("clk->dout rise (latest bit)", "clk->dout fall (latest bit)")
HOLD    = "old dout held after falling edge"
NEXT_HOLD = "old dout held after next rising edge"
CLOCK   = "clk pin to flip-flop clock, rise"
CLOCK_RISE_EARLY = "clk pin to flip-flop clock, rise, earliest"
CLOCK_FALL_EARLY = "clk pin to flip-flop clock, fall, earliest"
SETUP   = "every input switched before rising edge"
PIN_SETUP = "setup at the pin"
PIN_HOLD  = "hold at the pin"


# Decks that gave no result. The bound may not rest on them: a figure that
# it needs and that no deck gave stops the script.
NOT_RUN = []


def read_measurements(paths):
    rows = []
    for path in paths:
        rows += read_table(path)
    if not rows:
        fail("the measurements hold no figure")
    return rows


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            status = row.get("status", "")
            if status.startswith("failed"):
                NOT_RUN.append(f"{row.get('deck')}: {status}")
                continue
            if not (status in ("measured", "operation right")
                    or status.startswith(("operation wrong", "agree within"))):
                fail(f"deck {row.get('deck')} gave no measurement: {status or 'no status'}")
            if not row.get("value_ns"):
                continue
            try:
                row["value_ns"] = float(row["value_ns"])
            except ValueError:
                fail(f"measurement not understood: {row}")
            rows.append(row)
    return rows


def pick(rows, corner, quantities, loads=None):
    values = [row["value_ns"] for row in rows
              if row["corner"] == DECK_CORNER[corner] and row["quantity"] in quantities
              and row["status"] == "measured" and (loads is None or row["wire_loads"] == loads)]
    if not values:
        fail(f"no {quantities[0]} measured at {corner}" + (f" {loads} loads" if loads else ""))
    return values


def setup_passed(rows, corner):
    """The smallest offset at which every input switching ahead of the edge,
    and each larger offset tried, gave the right operation of the macro.
    Without a whole-macro setup deck, nothing is added to the pin setup."""
    results = {}
    for row in rows:
        if row["corner"] == DECK_CORNER[corner] and row["quantity"] == SETUP:
            right = row["status"] == "operation right"
            results[row["value_ns"]] = results.get(row["value_ns"], True) and right
    if not results:
        return float("-inf")
    passed = None
    for offset in sorted(results, reverse=True):
        if not results[offset]:
            break
        passed = offset
    if passed is None:
        fail(f"the largest setup offset tried at {corner} failed")
    return passed


# ===============================================================
# Bound
# ===============================================================

def hold_bound(rows, corner, view, margin):
    """The view's hold, at least zero, plus the clock delay to the input
    flip-flops and the margin. It must cover the hold measured at the pin."""
    bound = max(view["hold_ns"], 0.0) + max(pick(rows, corner, (CLOCK,))) + margin["hold_ns"]
    return max(bound, max(pick(rows, corner, (PIN_HOLD,))) + margin["hold_ns"])


def derive(settings, ratios, rows, view_delay):
    """Scale factors and check values of each corner's view.

    With read = "measured" in the settings, the read figures come from the
    whole-macro decks. With read = "clock", which needs a reason, the late
    delays rest on the cell ratio alone, and the early ones and the hold of
    the old word past the next rising edge on the measured delay of the
    macro's clock driver: every port event, the sense amplifiers' enable
    included, follows that driver, so neither can come sooner."""
    bound = {}
    margin = settings["margin"]
    view = settings["view"]
    read = settings["read"]["source"]
    if read not in ("measured", "clock") or (read == "clock" and not settings["read"].get("reason")):
        fail("read.source must be measured, or clock with a reason")

    # Late delays and setup at ss
    slow = "ss_100C_1v60"
    ratio = ratios[slow][1]
    if read == "measured":
        access = max(pick(rows, slow, ACCESS, "with")) * (1.0 + margin["wire"])
        next_edge = min(pick(rows, slow, (NEXT_HOLD,)))
    else:
        access = view_delay * ratio
        next_edge = min(pick(rows, slow, (CLOCK_RISE_EARLY,)))
    bound[slow] = {
        "delay_scale":  max(ratio, access / view_delay),
        "ratio":        ratio,
        "access_ns":    access,
        "setup_ns":     max(view["setup_ns"] * ratio, max(pick(rows, slow, (PIN_SETUP,))), setup_passed(rows, slow)),
        "hold_ns":      hold_bound(rows, slow, view, margin),
        "next_edge_hold_ns": next_edge,
    }

    # Early delays and hold at ff
    fast = "ff_n40C_1v95"
    ratio = ratios[fast][0]
    if read == "measured":
        earliest = min(pick(rows, fast, (HOLD,)))
        next_edge = min(pick(rows, fast, (NEXT_HOLD,)))
    else:
        earliest = min(pick(rows, fast, (CLOCK_FALL_EARLY,)))
        next_edge = min(pick(rows, fast, (CLOCK_RISE_EARLY,)))
    bound[fast] = {
        "delay_scale":  min(ratio, earliest / view_delay),
        "ratio":        ratio,
        "access_ns":    earliest,
        "setup_ns":     view["setup_ns"],
        "hold_ns":      hold_bound(rows, fast, view, margin),
        "next_edge_hold_ns": next_edge,
    }
    return bound


# ===============================================================
# Liberty
# ===============================================================

def scale_values(line, factor):
    def scaled(match):
        return f"{float(match.group(0)) * factor:.4f}"
    return re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+", scaled, line)


def constant_values(line, value):
    return re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+", f"{value:.4f}", line)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def add_rising_arcs(text, delay):
    """The sense amplifiers let go of the old word after the next rising
    edge, which the view does not model. Each dout arc gets a twin from the
    rising edge whose delay is the measured hold of the old data, so that
    the registers that take the word at that edge are checked for hold."""
    out = []
    position = 0
    count = 0
    for match in re.finditer(r"timing\(\)\s*\{\s*timing_sense\s*:\s*non_unate\s*;", text):
        end = block_end(text, match.start())
        block = text[match.start():end]
        if "falling_edge" not in block:
            continue
        twin = block.replace("falling_edge", "rising_edge")
        twin = re.sub(r"(cell_(?:rise|fall)\(CELL_TABLE\)\s*\{\s*values\()(.*?)(\);)",
                      lambda table: table.group(1) + constant_values(table.group(2), delay) + table.group(3),
                      twin, flags=re.S)
        out.append(text[position:end] + "\n        " + twin)
        position = end
        count += 1
    if count != 2:
        fail(f"found {count} dout arcs, not 2")
    out.append(text[position:])
    return "".join(out)


def limit_slews(text, slew, source):
    """The kit's 0.04 ns limit on the listed buses, replaced by the
    project's. The other pins keep the kit's limits."""
    lines = []
    bus = None
    edited = set()
    for line in text.splitlines():
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        elif bus in slew["pins"] and re.search(r"max_transition *: *0\.04 *;", line):
            line = re.sub(r"max_transition *: *0\.04 *;", f"max_transition : {slew['max_ns']} ;", line)
            edited.add(bus)
        lines.append(line)
    missing = sorted(set(slew["pins"]) - edited)
    if missing:
        fail(f"no 0.04 ns slew limit on {', '.join(missing)} in {source}")
    return "\n".join(lines)


def write_typical(typical, slew, source, target):
    lines = []
    for line in typical.splitlines():
        stripped = line.strip()
        if stripped.startswith("default_connection_class"):
            continue
        if stripped.startswith("library ("):
            name = re.search(r"library\s*\(\s*(\S+?)_TT_1p8V_25C_lib\s*\)", stripped)
            if not name:
                fail(f"library line not understood: {stripped}")
            line = f"library ({name.group(1)}_{TYPICAL}){{"
        lines.append(line)
    text = limit_slews("\n".join(lines), slew, source)
    header = (f"/* Typical view of the table SRAM, written by scripts/sram_views.py from the\n"
              f"   kit's typical view with the slew limit of specification, section 4. */\n")
    Path(target).write_text(header + text + "\n")


def write_view(typical, corner, bound, slew, source, target):
    settings = CORNERS[corner]
    factor = bound["delay_scale"]
    lines = []
    timing_type = None
    table = None
    in_values = False
    edits = {"delay": 0, "setup": 0, "hold": 0}
    for line in typical.splitlines():
        stripped = line.strip()

        # The layout tool does not know this attribute, which times nothing.
        if stripped.startswith("default_connection_class"):
            continue
        if stripped.startswith("library ("):
            name = re.search(r"library\s*\(\s*(\S+?)_TT_1p8V_25C_lib\s*\)", stripped)
            if not name:
                fail(f"library line not understood: {stripped}")
            line = f"library ({name.group(1)}_{corner}_bound){{"
        elif re.match(r"(voltage|nom_voltage)\s*:", stripped):
            line = re.sub(r"[\d.]+", f"{settings['volts']:.2f}", line, count=1)
        elif re.match(r"(temperature|nom_temperature)\s*:", stripped):
            line = re.sub(r"-?[\d.]+", f"{settings['celsius']:.0f}", line, count=1)
        elif stripped.startswith("voltage_map ( VCCD1"):
            line = re.sub(r"[\d.]+\s*\)", f"{settings['volts']:.2f} )", line)
        elif stripped.startswith("timing_type"):
            timing_type = re.search(r":\s*\"?([a-z_]+)", stripped).group(1)
        elif re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", stripped):
            table = stripped.split("(")[0].strip()
        if stripped.startswith("values("):
            in_values = True
        if in_values and table is not None:
            if timing_type == "falling_edge" and table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                line = scale_values(line, factor)
                edits["delay"] += 1
            elif timing_type == "setup_rising":
                line = constant_values(line, bound["setup_ns"])
                edits["setup"] += 1
            elif timing_type == "hold_rising":
                line = constant_values(line, bound["hold_ns"])
                edits["hold"] += 1
            elif timing_type in ("min_pulse_width", "minimum_period") and settings["role"] == "slow":
                line = scale_values(line, bound["ratio"])
        if in_values and stripped.endswith(");"):
            in_values = False
            table = None
        lines.append(line)
    for kind, count in edits.items():
        if count == 0:
            fail(f"no {kind} table changed in {source}")
    text = limit_slews(add_rising_arcs("\n".join(lines), bound["next_edge_hold_ns"]), slew, source)
    header = (f"/* Bounded view of the table SRAM at {corner}, written by scripts/sram_views.py\n"
              f"   from the kit's typical view; specification, section 14.3. */\n")
    Path(target).write_text(header + text + "\n")


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--measurements", required=True, action="append")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    for path in (arguments.view, *arguments.measurements, arguments.settings):
        if not Path(path).is_file():
            fail(f"missing {path}")
    settings = tomllib.loads(Path(arguments.settings).read_text())
    typical = Path(arguments.view).read_text()

    ratios = cell_ratios(arguments.cell_libs, settings["ratio"]["cells"], settings["ratio"]["points"])
    rows = read_measurements(arguments.measurements)
    bound = derive(settings, ratios, rows, settings["view"]["delay_ns"])

    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    name = Path(arguments.view).name.replace("_TT_1p8V_25C.lib", "")
    table = ["corner        cell ratio  delay scale  access (ns)  setup (ns)  hold (ns)  next edge (ns)"]
    for corner, figures in bound.items():
        write_view(typical, corner, figures, settings["slew"], arguments.view, out / f"{name}_{corner}.lib")
        table.append(f"{corner:<13} {figures['ratio']:>10.3f}  {figures['delay_scale']:>11.3f}"
                     f"  {figures['access_ns']:>11.3f}  {figures['setup_ns']:>10.3f}  {figures['hold_ns']:>9.3f}"
                     f"  {figures['next_edge_hold_ns']:>14.3f}")
    write_typical(typical, settings["slew"], arguments.view, out / f"{name}_{TYPICAL}.lib")
    table += ["", f"slew limit of {', '.join(settings['slew']['pins'])} at every corner: {settings['slew']['max_ns']} ns"]
    if settings["read"]["source"] == "clock":
        table += ["", f"read figures from the cell ratio and the clock driver: {settings['read']['reason']}"]
    table += [""] + [f"not run, unused by the bound: {entry}" for entry in NOT_RUN]
    (out / "bound.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
