#!/usr/bin/env python3
# ---------------------------------------------------------------
# correlation.py   Routed slacks of the flow against sign-off
# ---------------------------------------------------------------
import argparse
import json
import math
import os
import re
import sys

REPORT_CORNERS = {"ss": "slow", "tt": "typical", "ff": "fast"}

# The partition's reports hold report_worst_slack lines, the top's a
# table of its own.
SLACK_LABELS = {
    "setup": ("worst slack max", "setup WNS"),
    "hold": ("worst slack min", "hold WNS"),
}

FIGURE_NAME = re.compile(r"(setup|hold)_slack_([a-z]+)_(ss|tt|ff)_\w+_ns")


def fail(reason):
    print(f"correlation: {reason}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: cannot parse '{text}' as a slack")
    return value


# ===============================================================
# Flow reports
# ===============================================================

def flow_slacks(folder, mode, corner):
    path = os.path.join(folder, f"6_timing_{mode}_{REPORT_CORNERS[corner]}.rpt")
    if not os.path.isfile(path):
        fail(f"missing flow report {path}")
    slacks = {}
    with open(path) as report:
        for line_number, line in enumerate(report, 1):
            text = line.strip()
            for check, labels in SLACK_LABELS.items():
                label = next((label for label in labels if text.startswith(label + " ")), None)
                if label is None or check in slacks:
                    continue
                fields = text[len(label):].split()
                if not fields or fields[1:] not in ([], ["ns"]):
                    fail(f"{path}:{line_number}: cannot parse '{text}'")
                slacks[check] = number(fields[0], f"{path}:{line_number}")
    for check in SLACK_LABELS:
        if check not in slacks:
            fail(f"{path} gives no {check} slack")
    return slacks


# ===============================================================
# Sign-off report
# ===============================================================

def signoff_slacks(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    try:
        with open(path) as source:
            figures = json.load(source).get("figures")
    except (ValueError, AttributeError) as fault:
        fail(f"{path}: cannot parse ({fault})")
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    slacks = {}
    for name, value in figures.items():
        match = FIGURE_NAME.fullmatch(name)
        if not match:
            continue
        check, mode, corner = match.groups()
        if (check, mode, corner) in slacks:
            fail(f"{path} gives {check} slack of {mode} at {corner} twice")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: cannot parse {name} = {value!r}")
        slacks[check, mode, corner] = float(value)
    return slacks


# ===============================================================
# Table
# ===============================================================

def rows_of_level(level, folder, report_path, corners):
    signoff = signoff_slacks(report_path)
    modes = sorted({mode for _, mode, _ in signoff})
    if not modes:
        fail(f"{report_path} gives no slack figure by mode and corner")
    rows = []
    for mode in modes:
        for corner in corners:
            flow = flow_slacks(folder, mode, corner)
            for check in SLACK_LABELS:
                if (check, mode, corner) not in signoff:
                    fail(f"{report_path} has no {check}_slack_{mode}_{corner}_*_ns")
                reference = signoff[check, mode, corner]
                difference = round((flow[check] - reference) * 1000)
                rows.append([level, mode, corner, check, f"{flow[check]:.3f}", f"{reference:.3f}",
                             f"{difference:+d}" if difference else "0"])
    return rows


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the flow's routed slacks against sign-off's as an RST table")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORTS", "REPORT_JSON"),
                        help="a level's name, its flow reports folder and its sign-off report.json")
    parser.add_argument("--corners", default="ss,tt,ff", help="corners to compare (default ss,tt,ff)")
    parser.add_argument("--title", help="heading printed above the table")
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    unknown = [corner for corner in corners if corner not in REPORT_CORNERS]
    if unknown:
        fail(f"unknown corner {unknown[0]}, expected one of {', '.join(REPORT_CORNERS)}")

    rows = []
    for level, folder, report_path in arguments.level:
        rows += rows_of_level(level, folder, report_path, corners)

    header = ["Level", "Mode", "Corner", "Check", "Flow (ns)", "Sign-off (ns)", "Difference (ps)"]
    if arguments.title:
        print(arguments.title)
        print("-" * len(arguments.title))
        print()
    print(rst_table(header, rows))
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
