#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_decks.py   Transistor-level decks of the SRAM macro
# ---------------------------------------------------------------
import argparse
import json
import os
import sys

import loads

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = f"{PDK_ROOT}/sky130A/libs.tech/ngspice/sky130.lib.spice"
NETLIST = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/spice/{loads.MACRO}.spice"
HERE = os.path.dirname(os.path.abspath(__file__))

# ===============================================================
# Corners and stimulus
# ===============================================================

#           name       models  supply  temperature
CORNERS = [("tt_025c", "tt",   1.80,    25),
           ("tt_100c", "tt",   1.80,   100),
           ("ss_100c", "ss",   1.60,   100),
           ("ff_m40c", "ff",   1.95,   -40)]

PERIOD        = 8.0     # ns
FIRST_EDGE    = 2.0     # ns, first rising edge
RAMP          = 0.04    # ns, 0 to 100 %
READ_CHANGE   = 1.0     # ns before the rising edge
OUTPUT_LOAD   = 6.89    # fF on every dout pin
STEP          = 0.02    # ns, print step
MAX_STEP      = 0.1     # ns
SETUP_OFFSETS = [0.44, 0.22, 0.11]   # ns before the rising edge

ROWS, COLUMNS = 128, 64

# Bits 2:0 of an address select the column, bits 9:3 the row. The two
# words of each test differ in every address and data bit.
WORD_A, WORD_B = 0x55, 0xAA


# ===============================================================
# Cycle tables
# ===============================================================

def idle(address0, address1, data=WORD_B):
    return {"csb0": 1, "web0": 1, "wmask0": 0, "addr0": address0, "din0": data,
            "csb1": 1, "addr1": address1}


def read_cycles():
    """Two writes on port 0, then reads on both ports that flip every dout bit."""
    a, b = 0x3FF, 0x000
    cycles = [
        (idle(b, a), {}),
        ({**idle(a, a, WORD_A), "csb0": 0, "web0": 0, "wmask0": 1}, {}),
        ({**idle(b, a, WORD_B), "csb0": 0, "web0": 0, "wmask0": 1}, {}),
        ({**idle(a, b, WORD_B), "csb0": 0, "csb1": 0}, {"dout0": WORD_A, "dout1": WORD_B}),
        ({**idle(b, a, WORD_B), "csb0": 0, "csb1": 0}, {"dout0": WORD_B, "dout1": WORD_A}),
        ({**idle(a, b, WORD_B), "csb0": 0, "csb1": 0}, {"dout0": WORD_A, "dout1": WORD_B}),
        ({**idle(b, a, WORD_B), "csb0": 0, "csb1": 0}, {"dout0": WORD_B, "dout1": WORD_A}),
    ]
    return cycles


def setup_block(a):
    """Seven cycles in which every input of both ports changes at each edge
    it can, and a late capture of any of them shows in the checks."""
    b = ~a & 0x3FF
    write = {"csb0": 0, "web0": 0, "wmask0": 1, "csb1": 0}
    read = {"csb0": 0, "web0": 1, "wmask0": 0, "csb1": 0}
    return [
        (idle(b, a), {"idle0": 1, "idle1": 1}),
        ({**idle(a, b, WORD_A), **write}, {"dout1": 0x00, "idle0": 1}),
        ({**idle(b, a, WORD_B), **write}, {"dout1": WORD_A, "idle0": 1}),
        ({**idle(a, b, 0x00), **write, "wmask0": 0}, {"dout1": WORD_B, "idle0": 1}),
        ({**idle(a, a, 0xFF), **read}, {"dout0": WORD_A, "dout1": WORD_A}),
        ({**idle(b, b, 0x00), **read, "csb1": 1}, {"dout0": WORD_B, "idle1": 1}),
        ({**idle(a, b, 0xFF), **read, "csb0": 1}, {"dout1": WORD_B, "idle0": 1}),
    ]


SETUP_ADDRESSES = [0x3FF, 0x2AA, 0x0F0]


# ===============================================================
# Bitcell devices
# ===============================================================

# The kit defines each latch transistor as a subcircuit that holds its
# own model card, so ngspice makes one model copy per transistor and
# binds every transistor by a search through all copies. For the
# 131,072 bitcell transistors that takes hours. The build therefore
# writes the three bitcell subcircuits again with wrappers that share
# one model card each. The cards are the kit's, read at build time,
# with the mismatch terms removed: they are scaled by mc_mm_switch,
# which every corner section sets to 0. Nothing read from the kit is
# kept in the repository.
LATCH_MODELS = {
    "nfet": f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_nfet_latch.pm3.spice",
    "pfet": f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_pfet_latch.pm3.spice",
}
BITCELLS = ["sky130_fd_bd_sram__openram_dp_cell", "sky130_fd_bd_sram__openram_dp_cell_replica",
            "sky130_fd_bd_sram__openram_dp_cell_dummy"]
MISMATCH = "+MC_MM_SWITCH*AGAUSS("


def without_mismatch(text):
    """Drop every '+MC_MM_SWITCH*AGAUSS(...)*(...)' term."""
    kept = []
    position = 0
    while True:
        start = text.upper().find(MISMATCH, position)
        if start < 0:
            kept.append(text[position:])
            return "".join(kept)
        kept.append(text[position:start])
        index = start + len(MISMATCH)
        for _ in range(2):
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            if _ == 0:
                if text[index:index + 2] != "*(":
                    sys.exit(f"unexpected mismatch term: {text[start:index + 20]}")
                index += 2
        position = index


def corner_switch_zero():
    """Every corner section of the kit library sets mc_mm_switch to 0."""
    section = None
    found = {}
    for line in open(MODELS):
        words = line.split()
        if words[:1] == [".lib"]:
            section = words[1]
        elif words[:1] == [".endl"]:
            section = None
        elif section and line.replace(" ", "").lower().startswith(".parammc_mm_switch="):
            found[section] = float(line.split("=")[1])
    for _, models, _, _ in CORNERS:
        if found.get(models) != 0.0:
            sys.exit(f"{MODELS}: section {models} does not set mc_mm_switch=0")


def bitcell_files(directory):
    corner_switch_zero()
    cards = ["* bitcell_models.spice   Latch model cards for the bitcells, written by make_decks.py",
             "* from the kit's latch model files without their mismatch terms."]
    for kind, path in LATCH_MODELS.items():
        text = open(path).read()
        start = text.index("\n.model ")
        end = text.index("\n.ends", start)
        body = without_mismatch(text[start + 1:end])
        if "AGAUSS" in body.upper() or "{L}" in body.upper().replace(" ", "") or "SQRT(L" in body.upper():
            sys.exit(f"{path}: a model term still depends on the instance")
        body = body.replace(f"sky130_fd_pr__special_{kind}_latch__model.", f"bitcell_{kind}__model.")
        cards.append(body)
    with open(os.path.join(directory, "bitcell_models.spice"), "w") as handle:
        handle.write("\n".join(cards) + "\n")

    cells = ["* bitcell_cells.spice   Bitcells with shared latch models, written by make_decks.py",
             "* from the kit's SRAM netlist. Read before the netlist, which then keeps these."]
    for kind in LATCH_MODELS:
        cells += [f".subckt bitcell_{kind} d g s b l=1 w=1",
                  f"mlatch d g s b bitcell_{kind}__model l={{l}} w={{w}}",
                  ".ends"]
    text = open(NETLIST).read()
    for name in BITCELLS:
        start = text.index(f".SUBCKT {name} ")
        end = text.index(".ENDS", start)
        body = text[start:end + len(".ENDS")]
        body = body.replace("sky130_fd_pr__special_nfet_latch", "bitcell_nfet")
        body = body.replace("sky130_fd_pr__special_pfet_latch", "bitcell_pfet")
        if "special" in body:
            sys.exit(f"{name}: device left with a kit model")
        cells.append(body)
    with open(os.path.join(directory, "bitcell_cells.spice"), "w") as handle:
        handle.write("\n".join(cells) + "\n")


# ===============================================================
# Deck text
# ===============================================================

def pin_nodes():
    """Deck nodes in the order of the macro's pins."""
    subcircuits = loads.read_netlist(NETLIST)
    ports = subcircuits[loads.MACRO]["ports"]
    nodes = []
    for port in ports:
        if port == "vccd1":
            nodes.append("vdd")
        elif port == "vssd1":
            nodes.append("0")
        else:
            nodes.append(loads.deck_net(port))
    return ports, nodes


def pwl(points, supply):
    text = " ".join(f"{time:.4f}n {level * supply:g}" for time, level in points)
    return f"PWL({text})"


def input_waves(cycles, offsets):
    """Piecewise-linear levels of every input; offsets[k] is how long before
    rising edge k the inputs take the values of cycle k."""
    waves = {}
    names = []
    for bit in range(10):
        names += [(f"addr0_{bit}", "addr0", bit), (f"addr1_{bit}", "addr1", bit)]
    for bit in range(8):
        names.append((f"din0_{bit}", "din0", bit))
    names += [("csb0", "csb0", None), ("csb1", "csb1", None), ("web0", "web0", None), ("wmask0_0", "wmask0", None)]
    for node, field, bit in names:
        def level(cycle):
            value = cycle[field]
            return (value >> bit) & 1 if bit is not None else value
        points = [(0.0, level(cycles[0][0]))]
        for index in range(1, len(cycles)):
            old, new = level(cycles[index - 1][0]), level(cycles[index][0])
            if old != new:
                start = FIRST_EDGE + index * PERIOD - offsets[index] - RAMP / 2
                points += [(start, old), (start + RAMP, new)]
        waves[node] = points
    return waves


def clock_wave(count):
    points = [(0.0, 0)]
    for index in range(count):
        rise = FIRST_EDGE + index * PERIOD - RAMP / 2
        fall = rise + PERIOD / 2
        points += [(rise, 0), (rise + RAMP, 1), (fall, 1), (fall + RAMP, 0)]
    return points


SAVED = ([f"dout0_{bit}" for bit in range(8)] + [f"dout1_{bit}" for bit in range(8)]
         + ["clk0", "clk1", "xsram.clk_buf0", "xsram.clk_buf1",
            "xsram.s_en0", "xsram.s_en1", "xsram.w_en0", "xsram.wl_en0", "xsram.wl_en1",
            "xsram.p_en_bar0", "xsram.p_en_bar1"])


def deck(name, title, corner, cycles, offsets, with_loads, stop):
    _, models, supply, temperature = corner
    ports, nodes = pin_nodes()
    lines = [
        f"{title} (written by make_decks.py)",
        "* ---------------------------------------------------------------",
        f"* {name}.sp   Written by make_decks.py, do not edit",
        "* ---------------------------------------------------------------",
        "",
        "* The transient starts from the bitcell states below with every",
        "* other node at 0 V (uic), and the supply is up at time 0. A DC",
        "* operating point of the whole macro held at these states did not",
        "* finish in 15 minutes. The first clock edge is 2 ns later.",
        "",
        "* models and macro; the bitcell files are written into the run",
        "* directory by make_decks.py --bitcells and must come first",
        '.include "bitcell_cells.spice"',
        f'.lib "{MODELS}" {models}',
        '.include "bitcell_models.spice"',
        f'.include "{NETLIST}"',
        '.include "bitcells_ic.spice"',
    ]
    if with_loads:
        lines.append('.include "wire_loads.spice"')
    lines += [
        "",
        f".param supply={supply:.2f}",
        f".temp {temperature}",
        ".options klu method=gear",
        "",
        "* macro",
        "Xsram " + " ".join(nodes) + f" {loads.MACRO}",
        f"Vsupply vdd 0 {supply:.2f}",
        "",
        "* clocks",
    ]
    clock = pwl(clock_wave(len(cycles) + 1), supply)
    lines += [f"Vclk0 clk0 0 {clock}", f"Vclk1 clk1 0 {clock}", "", "* inputs"]
    for node, points in input_waves(cycles, offsets).items():
        lines.append(f"V{node} {node} 0 {pwl(points, supply)}")
    lines += ["", "* output loads"]
    for port in (0, 1):
        for bit in range(8):
            lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {OUTPUT_LOAD}f")
    saved = " ".join(f"v({node})" for node in SAVED)
    lines += [
        "",
        ".control",
        "set num_threads=1",
        "set wr_singlescale",
        "set wr_vecnames",
        f"tran {STEP}n {stop:.3f}n 0 {MAX_STEP}n uic",
        f"wrdata {name}.dat {saved}",
        "rusage",
        f"echo {name} finished",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


# Bitcell transistor sizes: (kind, width, length)
LATCH_SIZES = [("nfet", 0.21, 0.15), ("nfet", 0.21, 0.08), ("pfet", 0.14, 0.15), ("pfet", 0.14, 0.08)]


def model_check_deck(name, corner):
    """Kit latch devices beside the shared-card bitcell devices."""
    _, models, supply, temperature = corner
    lines = [
        f"Bitcell latch models against the kit's, {models} {supply:.2f} V {temperature} C (written by make_decks.py)",
        "* ---------------------------------------------------------------",
        f"* {name}.sp   Written by make_decks.py, do not edit",
        "* ---------------------------------------------------------------",
        "",
        '.include "bitcell_cells.spice"',
        f'.lib "{MODELS}" {models}',
        '.include "bitcell_models.spice"',
        "",
        f".temp {temperature}",
        f"Vsupply vdd 0 {supply:.2f}",
        "Vgate gate 0 0",
        "Egatebar gatebar 0 vdd gate 1",
        "",
    ]
    saved = []
    for index, (kind, width, length) in enumerate(LATCH_SIZES):
        for source, model in (("kit", f"sky130_fd_pr__special_{kind}_latch"), ("shared", f"bitcell_{kind}")):
            node = f"{source}{index}"
            if kind == "nfet":
                lines += [f"V{node} vdd {node} 0", f"X{node} {node} gate 0 0 {model} W={width} L={length} m=1"]
            else:
                lines += [f"V{node} {node} 0 0", f"X{node} {node} gatebar vdd vdd {model} W={width} L={length} m=1"]
            saved.append(f"i(v{node})")
    lines += [
        "",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        f"dc vgate 0 {supply:.2f} 0.05",
        f"wrdata {name}.dat " + " ".join(saved),
        f"echo {name} finished",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def schedule(name, corner, cycles, offsets, with_loads, kind, stop):
    """Edges and expected words, for read_results.py."""
    return {
        "deck": name,
        "kind": kind,
        "corner": corner[0],
        "models": corner[1],
        "supply": corner[2],
        "temperature": corner[3],
        "loads": with_loads,
        "period": PERIOD,
        "first_edge": FIRST_EDGE,
        "stop": stop,
        "offsets": offsets,
        "cycles": [{"rise": FIRST_EDGE + index * PERIOD,
                    "fall": FIRST_EDGE + index * PERIOD + PERIOD / 2,
                    "inputs": inputs,
                    "expect": expect}
                   for index, (inputs, expect) in enumerate(cycles)],
    }


def bitcell_state():
    """Every bitcell starts at 0, so the first reads of a fresh word give 0x00."""
    lines = ["* bitcells_ic.spice   Written by make_decks.py, do not edit",
             "* Every bitcell of the array starts with Q low (a stored 0).",
             "* The deck sets the parameter supply."]
    prefix = "xsram.xbank0.xbitcell_array.xbitcell_array"
    for row in range(ROWS):
        for column in range(COLUMNS):
            cell = f"{prefix}.xbit_r{row}_c{column}"
            lines.append(f".ic v({cell}.q)=0 v({cell}.q_bar)={{supply}}")
    return "\n".join(lines) + "\n"


# ===============================================================
# Deck list
# ===============================================================

def read_deck(corner, with_loads):
    cycles = read_cycles()
    name = f"read_{corner[0]}" + ("_loads" if with_loads else "")
    title = (f"SRAM macro read, {corner[1]} {corner[2]:.2f} V {corner[3]} C, "
             + ("with wire loads" if with_loads else "without wire loads"))
    offsets = [READ_CHANGE] * len(cycles)
    stop = FIRST_EDGE + len(cycles) * PERIOD + 0.5
    return name, title, corner, cycles, offsets, with_loads, "read", stop


def setup_deck():
    corner = CORNERS[2]
    cycles = []
    offsets = []
    for address, offset in zip(SETUP_ADDRESSES, SETUP_OFFSETS):
        block = setup_block(address)
        cycles += block
        offsets += [offset] * len(block)
    offsets[0] = READ_CHANGE
    name = f"setup_{corner[0]}"
    title = (f"SRAM macro setup, {corner[1]} {corner[2]:.2f} V {corner[3]} C, inputs "
             + ", ".join(f"{offset:.2f}" for offset in SETUP_OFFSETS) + " ns before the edge")
    stop = FIRST_EDGE + len(cycles) * PERIOD + 0.1
    return name, title, corner, cycles, offsets, False, "setup", stop


def decks():
    """Plain reads first, then the setup deck, then the loaded reads."""
    for corner in CORNERS:
        yield read_deck(corner, False)
    yield setup_deck()
    for index in (2, 0, 3, 1):
        yield read_deck(CORNERS[index], True)


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM decks.")
    parser.add_argument("--output", default=os.path.join(HERE, "decks"))
    parser.add_argument("--gds", default=loads.GDS)
    parser.add_argument("--tech-lef", default=loads.TECH_LEF)
    parser.add_argument("--bitcells", metavar="DIRECTORY",
                        help="write only the kit-derived bitcell files into DIRECTORY")
    arguments = parser.parse_args()
    if arguments.bitcells:
        os.makedirs(arguments.bitcells, exist_ok=True)
        bitcell_files(arguments.bitcells)
        return 0
    os.makedirs(arguments.output, exist_ok=True)

    rows, figures = loads.measure(arguments.gds, arguments.tech_lef, NETLIST)
    loads.write(rows, figures, os.path.join(HERE, "loads.csv"),
                os.path.join(arguments.output, "wire_loads.spice"), arguments.tech_lef)
    with open(os.path.join(arguments.output, "bitcells_ic.spice"), "w") as handle:
        handle.write(bitcell_state())

    names = []
    for corner in CORNERS:
        name = f"models_{corner[0]}"
        with open(os.path.join(arguments.output, f"{name}.sp"), "w") as handle:
            handle.write(model_check_deck(name, corner))
        with open(os.path.join(arguments.output, f"{name}.json"), "w") as handle:
            json.dump({"deck": name, "kind": "models", "corner": corner[0], "models": corner[1],
                       "supply": corner[2], "temperature": corner[3], "loads": False,
                       "sizes": LATCH_SIZES}, handle, indent=1)
            handle.write("\n")
        names.append(name)
    for name, title, corner, cycles, offsets, with_loads, kind, stop in decks():
        with open(os.path.join(arguments.output, f"{name}.sp"), "w") as handle:
            handle.write(deck(name, title, corner, cycles, offsets, with_loads, stop))
        with open(os.path.join(arguments.output, f"{name}.json"), "w") as handle:
            json.dump(schedule(name, corner, cycles, offsets, with_loads, kind, stop), handle, indent=1)
            handle.write("\n")
        names.append(name)
    with open(os.path.join(arguments.output, "decks.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"{len(names)} decks in {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
