#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_x_sim.py   Four-state reset simulation of the top RTL
# ---------------------------------------------------------------
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "reset_x"
TIME_LIMIT_S = 600


def verdict(passed, figure, reason=""):
    print(f"{'PASS' if passed else 'FAIL'} {NAME} {figure} {reason}".rstrip())
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Control outputs of xtc_top known after both resets")
    parser.add_argument("--design", required=True, help="design description that lists the RTL")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files} and {plusargs} in place")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="")
    arguments = parser.parse_args()

    # Sources
    try:
        design = json.load(open(arguments.design))
        rtl = design["files"]
    except (OSError, ValueError, KeyError) as fault:
        return verdict(False, "-", f"no RTL list in {arguments.design}: {fault}")
    cells = Path(arguments.cells)
    sources = rtl + [arguments.sram_model, str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
                     arguments.bench]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        return verdict(False, "-", f"missing {', '.join(missing)}")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", "+define+UNIT_DELAY="] +
                                   [str(Path(source).resolve()) for source in sources]) + "\n")

    # Simulation
    command = arguments.simulator.format(top="reset_x_tb", files=shlex.quote(str(file_list)),
                                         plusargs=arguments.plusargs)
    log = work / "simulation.log"
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return verdict(False, "-", f"simulation ran past {TIME_LIMIT_S} s, see {log}")
    text = log.read_text(errors="replace")

    # Result
    unknown = re.findall(r"^UNKNOWN\s+(.*)$", text, re.M)
    summary = re.search(r"^RESET_X unknown_cycles (\d+) vec_reset_cycles (\d+) fab_reset_cycles (\d+) "
                        r"control (\d+)/(\d+) known fields (\d+)/(\d+) known$", text, re.M)
    if finished.returncode != 0:
        return verdict(False, "-", f"simulator exit {finished.returncode}, see {log}")
    if not summary:
        return verdict(False, "-", f"no summary line from the bench, see {log}")
    _, vec_cycles, fab_cycles, control_known, control, fields_known, fields = (int(value) for value in summary.groups())
    figure = (f"control {control_known}/{control} known, fields {fields_known}/{fields} known "
              f"(resets {vec_cycles} clk_vec and {fab_cycles} clk_fab periods)")
    if control == 0 or fields == 0:
        return verdict(False, figure, "nothing was checked")
    if control_known < control or fields_known < fields or unknown:
        return verdict(False, figure, f"first unknown: {unknown[0] if unknown else 'not reported'}")
    return verdict(True, figure)


if __name__ == "__main__":
    sys.exit(main())
