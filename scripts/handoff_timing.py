#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_timing.py   Hand-off timing against the sign-off figures
# ---------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CHECK = "handoff_timing"
SLACK_LINE = re.compile(r"^SLACK (\S+) (\S+) setup (\S+) hold (\S+)$")
PERIOD_LINE = re.compile(r"^PERIOD (\S+) (\S+) (\S+)$")
VERDICT_FILE = None


def verdict(status, text):
    line = f"{status} {CHECK} {text}"
    print(line)
    if VERDICT_FILE:
        with open(VERDICT_FILE, "w") as target:
            target.write(line + "\n")
    sys.exit(0 if status == "PASS" else 1)


def number(text):
    value = float(text)
    if abs(value) > 1e6:
        raise ValueError(f"{text} is no slack of a timed path")
    return value


def session(arguments, mode, corner):
    """Slacks and clock periods of one timing session, or the reason it gave none."""
    name, cell_lib, sram_lib, _ = corner
    log = os.path.join(arguments.work, f"{mode}_{name}.log")
    environment = dict(os.environ, TIMING_FOLDER=arguments.folder, TIMING_MODE=mode,
                       TIMING_CORNER=name, TIMING_CELL_LIB=cell_lib,
                       TIMING_SRAM_LIB=sram_lib)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", arguments.script]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"{mode} {name}: no end within {arguments.timeout} s"
    with open(log, "w") as target:
        target.write(run.stdout + run.stderr)
    slack = None
    periods = {}
    for line in run.stdout.splitlines():
        if line.startswith(("MISSING", "HELPER")):
            return None, f"{mode} {name}: {line}"
        if not line.startswith(("SLACK ", "PERIOD ")):
            continue
        slack_match = SLACK_LINE.match(line)
        period_match = PERIOD_LINE.match(line)
        try:
            if slack_match and slack_match.group(1, 2) == (mode, name):
                slack = (number(slack_match.group(3)), number(slack_match.group(4)))
            elif period_match and period_match.group(1) == mode:
                periods[period_match.group(2)] = number(period_match.group(3))
            else:
                raise ValueError("not understood")
        except ValueError as fault:
            return None, f"{mode} {name}: unparsed line '{line}' ({fault})"
    if run.returncode != 0:
        return None, f"{mode} {name}: exit {run.returncode}, see {log}"
    if slack is None:
        return None, f"{mode} {name}: no slack line, see {log}"
    return (slack, periods), None


def library_corner(path):
    """The corner that sign-off names after the cell library, such as ss_100C_1v60."""
    stem = os.path.basename(path)
    if not stem.endswith(".lib") or "__" not in stem:
        verdict("FAIL", f"- {path} is not named as a kit's cell library")
    return stem[:-4].split("__")[-1]


def main():
    parser = argparse.ArgumentParser(description="Time the top from the hand-off folder and compare with sign-off")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME,CELL_LIB,SRAM_LIB, such as ss,sky130_fd_sc_hd__ss_100C_1v60.lib,sram_ss.lib")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    global VERDICT_FILE
    os.makedirs(arguments.work, exist_ok=True)
    VERDICT_FILE = os.path.join(arguments.work, "verdict.txt")
    if os.path.exists(VERDICT_FILE):
        os.remove(VERDICT_FILE)

    corners = []
    for entry in arguments.corner:
        fields = entry.split(",")
        if len(fields) != 3:
            verdict("FAIL", f"- corner {entry} is not NAME,CELL_LIB,SRAM_LIB")
        corners.append((*fields, library_corner(fields[1])))

    # Sign-off figures
    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, ValueError, KeyError) as fault:
        verdict("FAIL", f"- no figures read from {arguments.report}: {fault}")

    # Sessions
    jobs = [(mode, corner) for mode in arguments.modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), jobs))
    faults = [fault for _, fault in results if fault]
    if faults:
        verdict("FAIL", f"- {len(faults)} of {len(jobs)} sessions gave no figures, first {faults[0]}")

    # Comparison
    bar = arguments.tolerance_ps / 1000
    rows = []
    missing = []
    for (mode, corner), (result, _) in zip(jobs, results):
        (setup, hold), periods = result
        name = corner[3]
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{name}_ns"
            if key in figures:
                rows.append((mode, corner[0], check, float(figures[key]), value, bar))
            else:
                missing.append(key)
        # Sign-off records the clock periods of its first mode only, each
        # under the name of the clock's port.
        if (mode, corner) == jobs[0]:
            recorded = {key[7:-3] for key in figures if re.fullmatch(r"period_.+_ns", key)}
            for clock in sorted(recorded | set(periods)):
                key = f"period_{clock}_ns"
                if key not in figures:
                    missing.append(key)
                elif clock not in periods:
                    missing.append(f"clock {clock} in the {mode} SDC")
                else:
                    rows.append((mode, corner[0], f"{clock} period", float(figures[key]), periods[clock], 1e-6))
    if missing:
        verdict("FAIL", f"- not found: {', '.join(sorted(set(missing)))} (sign-off report {arguments.report})")

    report = os.path.join(arguments.work, "handoff_timing.rpt")
    with open(report, "w") as target:
        target.write(f"Hand-off timing of {arguments.folder} against {arguments.report} (ns)\n\n")
        target.write(f"{'mode':<6} {'corner':<6} {'figure':<16} {'sign-off':>10} {'hand-off':>10} {'difference':>11}\n")
        for mode, corner, figure, signed, timed, _ in rows:
            target.write(f"{mode:<6} {corner:<6} {figure:<16} {signed:>10.4f} {timed:>10.4f} "
                         f"{(timed - signed) * 1000:>+8.1f} ps\n")
    print(open(report).read(), end="")

    off = [row for row in rows if abs(row[4] - row[3]) > row[5]]
    if off:
        worst = max(off, key=lambda row: abs(row[4] - row[3]))
        listed = ", ".join(f"{mode} {corner} {figure} {(timed - signed) * 1000:+.1f} ps"
                           for mode, corner, figure, signed, timed, _ in off)
        verdict("FAIL", f"{len(off)} of {len(rows)} figures off sign-off by more than {arguments.tolerance_ps:g} ps, "
                        f"worst {worst[0]} {worst[1]} {worst[2]}: {listed}")
    verdict("PASS", f"{len(rows)} of {len(rows)} figures within {arguments.tolerance_ps:g} ps of sign-off")

if __name__ == "__main__":
    main()
