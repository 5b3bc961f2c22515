#!/usr/bin/env python3
# ---------------------------------------------------------------
# input_flops.py   Clock delay, setup and hold of the SRAM inputs
# ---------------------------------------------------------------
"""Writes, runs and reads one deck a corner of the macro's port-0 input
side alone: the control logic that drives clk_buf0, every flip-flop array
on that net, and its drawn wire load. An address bit toggles once a cycle,
each cycle at another offset from the rising edge at the pin, so that one
transient shows where the flip-flop stops taking the new value (setup) and
starts keeping the old one (hold). Writes sram/input_flops.csv."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS   = f"{PDK_ROOT}/sky130A/libs.tech/ngspice/sky130.lib.spice"
NETLIST  = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"

#           name       models  supply  temperature
CORNERS = [("tt_025c", "tt",   1.80,    25),
           ("tt_100c", "tt",   1.80,   100),
           ("ss_100c", "ss",   1.60,   100),
           ("ff_m40c", "ff",   1.95,   -40)]

PERIOD     = 4.0      # ns
FIRST_EDGE = 2.0      # ns
RAMP       = 0.04     # ns, 0 to 100 %
WIRE_LOAD  = 63.9     # fF on clk_buf0, drawn length (sram/loads.py)
Q_LOAD     = 5.0      # fF on every flip-flop output
OFFSETS    = [round(-0.60 + 0.025 * step, 3) for step in range(49)]   # ns from the edge


def fail(message):
    print(f"input_flops: {message}", file=sys.stderr)
    sys.exit(1)


# ===============================================================
# Deck
# ===============================================================

def pwl(points):
    return "PWL(" + " ".join(f"{time:.4f}n {value:g}" for time, value in points) + ")"


def deck(name, models, supply, temperature):
    edges = [FIRST_EDGE + PERIOD * (index + 1) for index in range(len(OFFSETS))]
    stop = edges[-1] + PERIOD
    clock = [(0.0, 0.0)]
    for edge in [FIRST_EDGE] + edges:
        clock += [(edge - RAMP / 2, 0.0), (edge + RAMP / 2, supply),
                  (edge + PERIOD / 2 - RAMP / 2, supply), (edge + PERIOD / 2 + RAMP / 2, 0.0)]
    level = 0.0
    data = [(0.0, 0.0)]
    for edge, offset in zip(edges, OFFSETS):
        when = edge + offset
        data += [(when - RAMP / 2, level), (when + RAMP / 2, supply - level)]
        level = supply - level
    loads = "\n".join(f"Cq{index} q{index} 0 {Q_LOAD}f" for index in range(19))
    return f"""SRAM input flip-flops of port 0, {name} (written by input_flops.py)
* ---------------------------------------------------------------
* {name}.sp   Written by input_flops.py, do not edit
* ---------------------------------------------------------------

.lib "{MODELS}" {models}
.include "{NETLIST}"
.temp {temperature}

* clock driver and every flip-flop on clk_buf0
Xcontrol csb web clk vdd s_en w_en p_en_bar wl_en clk_buf vdd 0 control_logic_rw
Xrow d0 hold hold hold hold hold hold q0 q1 q2 q3 q4 q5 q6 clk_buf vdd 0 row_addr_dff
Xcol hold hold hold q7 q8 q9 clk_buf vdd 0 col_addr_dff
Xmask hold q10 clk_buf vdd 0 wmask_dff
Xdata hold hold hold hold hold hold hold hold q11 q12 q13 q14 q15 q16 q17 q18 clk_buf vdd 0 data_dff
Cwire clk_buf 0 {WIRE_LOAD}f
{loads}

Vsupply vdd 0 {supply}
Vhold hold 0 0
Vcsb csb 0 0
Vweb web 0 {supply}
Vclk clk 0 {pwl(clock)}
Vd0 d0 0 {pwl(data)}

.control
set num_threads=1
set wr_singlescale
set wr_vecnames
tran 0.005n {stop:.3f}n 0 0.01n
wrdata {name}.dat v(clk) v(clk_buf) v(d0) v(q0)
echo {name} finished
.endc
.end
"""


# ===============================================================
# Reading
# ===============================================================

def read(path, supply):
    if not os.path.exists(path):
        fail(f"{path} missing")
    lines = open(path).read().split("\n")
    header = lines[0].split()
    if header[1:] != ["v(clk)", "v(clk_buf)", "v(d0)", "v(q0)"]:
        fail(f"{path}: columns {header} not understood")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        try:
            rows.append([float(word) for word in line.split()])
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if len(rows[-1]) != 5:
            fail(f"{path}:{number}: {len(rows[-1])} fields")
    return rows


def crossing(rows, column, level, start, end):
    for previous, row in zip(rows, rows[1:]):
        if start <= row[0] * 1e9 <= end and (previous[column] - level) * (row[column] - level) < 0:
            share = (level - previous[column]) / (row[column] - previous[column])
            return (previous[0] + share * (row[0] - previous[0])) * 1e9
    return None


def value_at(rows, column, time):
    for row in rows:
        if row[0] * 1e9 >= time:
            return row[column]
    fail(f"no sample at {time} ns")


def measure(rows, supply):
    edges = [FIRST_EDGE + PERIOD * (index + 1) for index in range(len(OFFSETS))]
    delays = []
    falls = []
    taken = []
    for index, (edge, offset) in enumerate(zip(edges, OFFSETS)):
        pin = crossing(rows, 1, supply / 2, edge - 0.2, edge + 0.2)
        buffered = crossing(rows, 2, supply / 2, edge - 0.2, edge + 1.5)
        low = edge + PERIOD / 2
        pin_fall = crossing(rows, 1, supply / 2, low - 0.2, low + 0.2)
        buffered_fall = crossing(rows, 2, supply / 2, low - 0.2, low + 1.5)
        if None in (pin, buffered, pin_fall, buffered_fall):
            fail(f"clock edges of the cycle at {edge} ns not found")
        delays.append(buffered - pin)
        falls.append(buffered_fall - pin_fall)
        new = 1 if index % 2 == 0 else 0
        q = value_at(rows, 4, edge + PERIOD - 0.3)
        if abs(q - supply / 2) < supply / 4:
            taken.append((offset, "unsettled"))
        else:
            taken.append((offset, "new" if (q > supply / 2) == bool(new) else "old"))
    return delays, falls, taken


def window(taken):
    """The largest offset that still took the new value, with every earlier
    one too, and the smallest that kept the old one, with every later one."""
    setup = None
    for offset, result in taken:
        if result != "new":
            break
        setup = offset
    hold = None
    for offset, result in reversed(taken):
        if result != "old":
            break
        hold = offset
    if setup is None or hold is None:
        fail(f"no capture window: {taken}")
    return -setup, hold


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/sram/flops")
    parser.add_argument("--decks", default="sram/decks")
    parser.add_argument("--csv", default="sram/input_flops.csv")
    parser.add_argument("--read-only", action="store_true", help="read the outputs of an earlier run")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, ".spiceinit"), "w") as handle:
        handle.write("set ngbehavior=hsa\nset ng_nomodcheck\nset skywaterpdk\n")
    # The four corners run side by side, one thread each.
    def simulate(corner):
        name = f"flops_{corner[0]}"
        path = os.path.join(arguments.decks, f"{name}.sp")
        with open(path, "w") as handle:
            handle.write(deck(name, *corner[1:]))
        run = subprocess.run(["ngspice", "-b", os.path.abspath(path)], cwd=arguments.work,
                             capture_output=True, text=True, timeout=1800,
                             env=dict(os.environ, OMP_NUM_THREADS="1"))
        with open(os.path.join(arguments.work, f"{name}.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        return name, run.returncode == 0 and f"{name} finished" in run.stdout

    if not arguments.read_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            for name, finished in pool.map(simulate, CORNERS):
                if not finished:
                    fail(f"{name}: ngspice did not finish, see {arguments.work}/{name}.log")

    results = []
    for corner, models, supply, temperature in CORNERS:
        name = f"flops_{corner}"
        delays, falls, taken = measure(read(os.path.join(arguments.work, f"{name}.dat"), supply), supply)
        setup, hold = window(taken)
        results += [
            [corner, "0", "clk pin to flip-flop clock, rise", f"{max(delays):.3f}", "with", name, "measured"],
            [corner, "0", "clk pin to flip-flop clock, rise, earliest", f"{min(delays):.3f}", "with", name, "measured"],
            [corner, "0", "clk pin to flip-flop clock, fall, earliest", f"{min(falls):.3f}", "with", name, "measured"],
            [corner, "0", "setup at the pin", f"{setup:.3f}", "with", name, "measured"],
            [corner, "0", "hold at the pin", f"{hold:.3f}", "with", name, "measured"],
        ]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "port", "quantity", "value_ns", "wire_loads", "deck", "status"])
        writer.writerows(results)
    for row in results:
        print(f"{row[0]:8s} {row[2]:44s} {row[3]:>7s} ns")


if __name__ == "__main__":
    main()
