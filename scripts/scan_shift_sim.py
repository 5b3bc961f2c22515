#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift_sim.py   Scan shift through every chain of the netlists
# ---------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

NAME = "scan_shift"
TIME_LIMIT_S = 1800
PERIOD_NS = 50.0
PARTITION_CHAINS = 3
TOP_CHAINS = 16
FILL = "0011" * 6


class Fault(Exception):
    pass


# ===============================================================
# Inputs
# ===============================================================

def chain_lengths(path):
    if not Path(path).is_file():
        raise Fault(f"missing {path}")
    counts = Counter()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise Fault(f"{path}:{number}: not understood: {line.strip()}")
        counts[int(words[0])] += 1
    return counts


def module_ports(netlist, module):
    """Ports of the module as (direction, width, name)."""
    text = open(netlist).read()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        raise Fault(f"{netlist} holds no module {module}")
    ports = []
    for line in text[start.end():].splitlines():
        words = line.strip()
        if words.startswith(("input", "output", "inout")):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\\\[\]$]+)\s*;", words)
            if not match:
                raise Fault(f"{netlist}: port not understood: {words}")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports.append((direction, width, name))
        elif ports and words and not words.startswith(("wire", "//")):
            break
    if not ports:
        raise Fault(f"{netlist}: no ports found for {module}")
    return ports


# ===============================================================
# Bench
# ===============================================================

def marker(chain):
    return "1110" + format(chain, "05b") + "0111"


def patterns(chains):
    return [FILL + marker(chain) + FILL for chain in range(chains)]


HELD = {"clk_vec": "clock", "clk_fab": "clock", "rst_vec_n": "1'b1", "rst_fab_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}


def write_bench(path, module, ports, chains, cycles):
    names = {name for _, _, name in ports}
    for required in ("clk_vec", "rst_vec_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if required not in names:
            raise Fault(f"{module} has no port {required}")
    connections = []
    for direction, width, name in ports:
        if name == "scan_out":
            connections.append(".scan_out (scan_out)")
        elif direction == "output":
            connections.append(f".{name} ()")
        elif name in HELD:
            connections.append(f".{name} ({HELD[name]})")
        else:
            connections.append(f".{name} ({width}'b0)")
    stimulus = patterns(chains)
    rows = []
    for cycle in range(cycles):
        bits = "".join(pattern[cycle] if cycle < len(pattern) else "0" for pattern in reversed(stimulus))
        rows.append(f"    pattern[{cycle}] = {chains}'b{bits};")
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  logic                 clock = 1'b0;",
        f"  logic [{chains - 1}:0]          scan_in = '0;",
        f"  wire  [{chains - 1}:0]          scan_out;",
        f"  logic [{chains - 1}:0]          pattern [{cycles}];",
        "",
        f"  {module} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        *rows,
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #({PERIOD_NS / 4});",
        "      $display(\"SCAN %0d %b\", cycle, scan_out);",
        f"      #({PERIOD_NS / 4}) clock = 1'b1;",
        f"      #({PERIOD_NS / 2}) clock = 1'b0;",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ===============================================================
# Simulation and result
# ===============================================================

def simulate(work, module, netlists, chains, expected, arguments):
    work.mkdir(parents=True, exist_ok=True)
    for netlist in netlists:
        if not Path(netlist).is_file():
            raise Fault(f"missing {netlist}")
    ports = module_ports(netlists[-1], module)
    cycles = max(expected.values()) + len(patterns(1)[0]) + 8
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, module, ports, chains, cycles)

    cells = Path(arguments.cells)
    sources = [str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), arguments.sram_model] + netlists
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        raise Fault(f"missing {', '.join(missing)}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", "+define+UNIT_DELAY="] +
                                   [str(Path(source).resolve()) for source in sources + [str(bench)]]) + "\n")

    command = arguments.simulator.format(top="scan_shift_tb", files=shlex.quote(str(file_list)), plusargs="")
    log = work / "simulation.log"
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Fault(f"simulation ran past {TIME_LIMIT_S} s, see {log}")
    if finished.returncode != 0:
        raise Fault(f"simulator exit {finished.returncode}, see {log}")

    samples = {}
    for match in re.finditer(r"^SCAN (\d+) ([01xzXZ]+)$", log.read_text(errors="replace"), re.M):
        samples[int(match.group(1))] = match.group(2).lower()[::-1]
    if len(samples) != cycles or any(len(bits) != chains for bits in samples.values()):
        raise Fault(f"{len(samples)} of {cycles} samples read, see {log}")

    results = []
    for chain, pattern in enumerate(patterns(chains)):
        stream = "".join(samples[cycle][chain] for cycle in range(cycles))
        offsets = [offset for offset in range(cycles - len(pattern) + 1)
                   if stream[offset:offset + len(pattern)] == pattern]
        results.append((chain, expected[chain], offsets))
    return results


def judge(level, results, lines):
    passed = 0
    faults = []
    for chain, length, offsets in results:
        if offsets == [length]:
            passed += 1
            lines.append(f"  {level:<10} chain {chain:>2}  {length:>5} flops  pattern out intact")
            continue
        if not offsets:
            fault = f"{level} chain {chain}: pattern never came out whole (chain of {length})"
        elif len(offsets) > 1:
            fault = f"{level} chain {chain}: pattern seen at several lengths {offsets}"
        else:
            fault = f"{level} chain {chain}: {offsets[0]} flops shifted, the chain file lists {length}"
        lines.append(f"  {level:<10} chain {chain:>2}  {length:>5} flops  FAIL {fault}")
        faults.append(fault)
    return passed, faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the routed netlists")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs} in place")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    lines = [f"Scan shift at {PERIOD_NS} ns, test_mode 1, scan_en 1"]
    passed = 0
    faults = []

    # Partition alone
    try:
        lengths = chain_lengths(arguments.partition_chains)
        if sorted(lengths) != list(range(PARTITION_CHAINS)):
            raise Fault(f"{arguments.partition_chains} lists chains {sorted(lengths)}")
        results = simulate(work / "partition", "xtc_quad", [arguments.partition_netlist],
                           PARTITION_CHAINS, lengths, arguments)
        count, found = judge("xtc_quad", results, lines)
        passed += count
        faults += found
    except (Fault, OSError) as fault:
        faults.append(f"xtc_quad: {fault}")
        lines.append(f"  xtc_quad   FAIL {fault}")

    # Assembled top
    try:
        partition = chain_lengths(arguments.partition_chains)
        top = chain_lengths(arguments.top_chains)
        if sorted(top) != list(range(4 * PARTITION_CHAINS, TOP_CHAINS)):
            raise Fault(f"{arguments.top_chains} lists chains {sorted(top)}")
        lengths = {chain: partition[chain % PARTITION_CHAINS] for chain in range(4 * PARTITION_CHAINS)}
        lengths.update(top)
        results = simulate(work / "top", "xtc_top", [arguments.partition_netlist, arguments.top_netlist],
                           TOP_CHAINS, lengths, arguments)
        count, found = judge("xtc_top", results, lines)
        passed += count
        faults += found
    except (Fault, OSError) as fault:
        faults.append(f"xtc_top: {fault}")
        lines.append(f"  xtc_top    FAIL {fault}")

    total = PARTITION_CHAINS + TOP_CHAINS
    figure = f"{passed}/{total} chains intact"
    verdict = f"FAIL {NAME} {figure} {'; '.join(faults)}" if faults else f"PASS {NAME} {figure}"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines))
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
