#!/usr/bin/env python3
# ---------------------------------------------------------------
# sram_retime.py   SRAM slacks of every release, kit and bound
# ---------------------------------------------------------------
"""Collects the SRAM slacks of the flat timing sessions that make
sram-retime ran for each release, with the kit's typical view and with the
bounded views, and writes them as one table. A session without its verdict
line or without SRAM figures fails the script."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = ["read", "read_hold", "input_setup", "input_hold"]
VIEWS = ["kit", "bound"]
CORNERS = ["ss", "ff"]


def figures(path):
    if not path.is_file():
        return None, f"missing {path}"
    line = path.read_text().strip()
    match = re.match(r"^(PASS|FAIL|OPEN) (\S+) (.*)$", line)
    if not match:
        return None, f"{path}: verdict not understood"
    values = dict(re.findall(r"SRAM (\w+) ([-+]\d+\.\d+)", match.group(3)))
    if set(values) != set(CLASSES):
        return None, f"{path}: no SRAM figures ({match.group(3)[:120]})"
    return (match.group(1), {name: float(value) for name, value in values.items()}), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--release", action="append", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    rows = []
    problems = []
    for release in arguments.release:
        for corner in CORNERS:
            cells = [release, corner]
            for view in VIEWS:
                path = Path(arguments.folder) / release / view / f"flat_timing_func_{corner}.verdict"
                result, problem = figures(path)
                if problem:
                    problems.append(problem)
                    cells += ["-"] * (len(CLASSES) + 1)
                    continue
                verdict, values = result
                cells += [f"{values[name]:+.3f}" for name in CLASSES] + [verdict]
            rows.append(cells)

    header = ["release", "corner"] + [f"{name} {view}" for view in VIEWS for name in CLASSES + ["flat"]]
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    lines = ["  ".join(text.rjust(width) for text, width in zip(header, widths))]
    lines += ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"FAIL sram_retime - {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
