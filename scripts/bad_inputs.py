#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_inputs.py   Broken copies of build products for own checks
# ---------------------------------------------------------------
import argparse
import re
import sys


def wide_channel(arguments):
    """Move the die's north edge so that u_quad0 has a 40 um channel above it."""
    text = open(arguments.input).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    quad = re.search(r"^\s*- u_quad0 xtc_quad \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not quad or quad.group(3) not in ("N", "S", "FN", "FS"):
        sys.exit(f"{arguments.input}: u_quad0 is not placed upright")
    height = None
    for line in open(arguments.lef):
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
        if match:
            height = round(float(match.group(2)) * units)
            break
    if height is None:
        sys.exit(f"{arguments.lef}: no SIZE")
    north = int(quad.group(2)) + height + 40 * units
    text, count = re.subn(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                          lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {match.group(3)} {north} ) ;",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{arguments.input}: no DIEAREA")
    open(arguments.output, "w").write(text)


def tall_die(arguments):
    """Move the die's north edge until the die is 1.25 times as tall as it
    is wide."""
    text = open(arguments.input).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"{arguments.input}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    north = y0 + round(1.25 * (x1 - x0))
    text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1} {north} ) ;", 1)
    open(arguments.output, "w").write(text)


def low_utilization(arguments):
    """Lengthen every row of the partition by 2.5%, which takes a routed
    partition at 54% to under 53%, as in run r06 (52.6%)."""
    text = open(arguments.input).read()
    text, count = re.subn(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( BY 1 STEP)",
                          lambda match: f"{match.group(1)}{round(int(match.group(2)) * 1.025)}{match.group(3)}",
                          text, flags=re.M)
    if count == 0:
        sys.exit(f"{arguments.input}: no rows")
    open(arguments.output, "w").write(text)


def cut_chain(arguments):
    """Tie the scan input of the first scan flip-flop in the netlist to 0."""
    text = open(arguments.input).read()
    text, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"{arguments.input}: no scan input found")
    open(arguments.output, "w").write(text)


def short_chain(arguments):
    """Drop one flip-flop of chain 2 from the chain listing."""
    lines = open(arguments.input).readlines()
    for number, line in enumerate(lines):
        if line.split()[:1] == ["2"]:
            del lines[number]
            open(arguments.output, "w").writelines(lines)
            return
    sys.exit(f"{arguments.input}: no chain 2")


def thin_parasitics(arguments):
    """Drop every tenth net from a SPEF file."""
    output = open(arguments.output, "w")
    nets = 0
    dropping = False
    for line in open(arguments.input):
        if line.startswith("*D_NET"):
            nets += 1
            dropping = nets % 10 == 0
        if not dropping:
            output.write(line)
        if line.startswith("*END"):
            dropping = False
    if nets < 10:
        sys.exit(f"{arguments.input}: fewer than ten nets")


def main():
    parser = argparse.ArgumentParser(description="Broken copies of build products")
    parser.add_argument("kind", choices=["wide_channel", "tall_die", "low_utilization", "cut_chain", "short_chain", "thin_parasitics"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--lef", help="partition LEF, for wide_channel")
    arguments = parser.parse_args()
    globals()[arguments.kind](arguments)


if __name__ == "__main__":
    main()
