#!/usr/bin/env python3
# ---------------------------------------------------------------
# loads.py   Wire loads of the SRAM macro from its layout
# ---------------------------------------------------------------
"""Drawn wire capacitance of the macro's long nets.

The metal of each net is traced in the kit's GDS view (li1 to met4,
joined through mcon and via1 to via3), and every layer's drawn length
and width are priced with the technology LEF figures. The kit's SPICE
netlist has no wires, so the result is added to the decks as one
capacitor on each net's node.
"""
import argparse
import csv
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACRO = "sky130_sram_1kbyte_1rw1r_8x1024_8"
MACRO_DIR = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros"
GDS = f"{MACRO_DIR}/gds/{MACRO}.gds"
NETLIST = f"{MACRO_DIR}/spice/{MACRO}.spice"
TECH_LEF = f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"

# GDS layer numbers
WIRES = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
LABELS = {(67, 5): "li1", (68, 5): "met1", (69, 5): "met2", (70, 5): "met3", (71, 5): "met4"}

# Layout cell, its SPICE subcircuit, the instance path down to it, and
# the labels whose nets get a load (with their class).
SCOPES = [
    (f"{MACRO}_bitcell_array", "bitcell_array", ["Xbank0", "Xbitcell_array", "Xbitcell_array"],
     [(r"bl_(\d)_\d+$", "bitline"), (r"br_(\d)_\d+$", "bitline"), (r"wl_(\d)_\d+$", "wordline")]),
    (f"{MACRO}_replica_bitcell_array", "replica_bitcell_array", ["Xbank0", "Xbitcell_array"],
     [(r"rbl_b[lr]_(\d)_\d$", "replica bitline"), (r"rbl_wl_(\d)_\d$", "replica wordline")]),
    (f"{MACRO}_bank", "bank", ["Xbank0"],
     [(r"s_en(\d)$", "sense enable"), (r"p_en_bar(\d)$", "precharge enable"),
      (r"w_en(\d)$", "write enable"), (r"wl_en(\d)$", "wordline enable")]),
    (f"{MACRO}_control_logic_rw", "control_logic_rw", ["Xcontrol0"], [(r"clk_buf$", "internal clock")]),
    (f"{MACRO}_control_logic_r", "control_logic_r", ["Xcontrol1"], [(r"clk_buf$", "internal clock")]),
    (MACRO, MACRO, [], [(r"dout(\d)\[\d\]$", "dout route")]),
]

CONTROL_PORTS = {f"{MACRO}_control_logic_rw": "0", f"{MACRO}_control_logic_r": "1"}


def read_tech_lef(path):
    """RPERSQ, CPERSQDIST and EDGECAPACITANCE of each routing layer."""
    figures = {}
    layer = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        if re.match(r"\s*END\s+", line):
            layer = None
            continue
        if layer in WIRES:
            for key in ("RPERSQ", "CPERSQDIST", "EDGECAPACITANCE"):
                match = re.search(rf"\b{key}\s+([-+0-9.eE]+)", line)
                if match:
                    figures.setdefault(layer, {})[key] = float(match.group(1))
    for layer in WIRES:
        if set(figures.get(layer, {})) != {"RPERSQ", "CPERSQDIST", "EDGECAPACITANCE"}:
            sys.exit(f"{path}: figures of {layer} incomplete: {figures.get(layer)}")
    return figures


def read_netlist(path):
    """Subcircuit ports and instances of the kit netlist."""
    lines = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "instances": {}, "nets": set()}
        elif words[0].lower().startswith(".ends"):
            current = None
        elif current and words[0][0] in "Xx":
            nets = [word for word in words[1:-1] if "=" not in word]
            model = words[-1] if "=" not in words[-1] else None
            if model is None:
                nets = [word for word in words[1:] if "=" not in word]
                model = nets.pop()
            subcircuits[current]["instances"][words[0]] = (nets, model)
            subcircuits[current]["nets"].update(nets)
    return subcircuits


def deck_net(pin):
    """Deck node of a macro pin: dout0[3] becomes dout0_3."""
    return re.sub(r"\[(\d+)\]$", r"_\1", pin)


def spice_node(subcircuits, path, net):
    """Hierarchical ngspice node of a net seen inside the cell at path."""
    cells = [MACRO]
    for instance in path:
        cells.append(subcircuits[cells[-1]]["instances"][instance][1])
    for depth in range(len(path), 0, -1):
        inner = subcircuits[cells[depth]]
        if net not in inner["ports"]:
            break
        nets, _ = subcircuits[cells[depth - 1]]["instances"][path[depth - 1]]
        net = nets[inner["ports"].index(net)]
    else:
        depth = 0
    if depth == 0 and net not in subcircuits[MACRO]["ports"] and net not in subcircuits[MACRO]["nets"]:
        sys.exit(f"{net}: not a net of {MACRO}")
    if depth > 0 and net not in subcircuits[cells[depth]]["nets"] and net not in subcircuits[cells[depth]]["ports"]:
        sys.exit(f"{net}: not a net of {cells[depth]}")
    prefix = ".".join(instance.lower() for instance in path[:depth])
    return net, prefix


def measure(gds, tech_lef, netlist):
    import klayout.db as db

    figures = read_tech_lef(tech_lef)
    subcircuits = read_netlist(netlist)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(MACRO)
    if top is None:
        sys.exit(f"{gds}: no cell {MACRO}")
    dbu = layout.dbu

    # metal connectivity
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name, (number, datatype) in {**WIRES, **CUTS}.items():
        layers[name] = extractor.make_layer(layout.layer(number, datatype), name)
    for name in STACK:
        extractor.connect(layers[name])
    for lower, upper in zip(STACK, STACK[1:]):
        extractor.connect(layers[lower], layers[upper])
    extractor.extract_netlist()

    # label points in top coordinates
    scope_cells = {scope[0]: scope for scope in SCOPES}
    points = {}
    for (number, datatype), layer in LABELS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            cell = iterator.cell().name
            if shape.is_text() and cell in scope_cells:
                for pattern, kind in scope_cells[cell][3]:
                    match = re.match(pattern, shape.text.string)
                    if match:
                        point = iterator.trans() * db.Point(shape.text.x, shape.text.y)
                        key = (cell, shape.text.string)
                        port = match.group(1) if match.groups() else CONTROL_PORTS[cell]
                        points.setdefault(key, (layer, point, kind, port))
            iterator.next()

    rows = []
    for (cell, label), (layer, point, kind, port) in sorted(points.items()):
        _, subcircuit, path, _ = scope_cells[cell]
        net, prefix = spice_node(subcircuits, path, label)
        if prefix:
            node = f"xsram.{prefix}.{net}"
        elif net in subcircuits[MACRO]["ports"]:
            node = deck_net(net)
        else:
            node = f"xsram.{net}"
        found = extractor.probe_net(layers[layer], db.DPoint(point.x * dbu, point.y * dbu))
        if found is None:
            sys.exit(f"{label} in {cell}: no metal under the label")
        row = {"node": node, "class": kind, "port": port}
        capacitance = 0.0
        spine = (0.0, None)
        for wire in WIRES:
            region = extractor.shapes_of_net(found, layers[wire], True).merged()
            area = region.area() * dbu * dbu
            perimeter = region.perimeter() * dbu
            length = perimeter / 2.0
            width = area / length if length else 0.0
            # LEF figures are pF/um2, pF/um and ohm/square
            per_micron = (width * figures[wire]["CPERSQDIST"] + 2.0 * figures[wire]["EDGECAPACITANCE"]) * 1e3
            row[f"{wire}_um"] = round(length, 2)
            row[f"{wire}_fF"] = round(length * per_micron, 3)
            capacitance += length * per_micron
            if length > spine[0]:
                spine = (length, wire, width)
        # end-to-end resistance of the longest layer only
        length, wire, width = spine
        row["C_fF"] = round(capacitance, 3)
        row["spine"] = wire
        row["R_ohm"] = round(figures[wire]["RPERSQ"] * length / width, 1)
        rows.append(row)
    return rows, figures


def summary(rows):
    """Range of each class and port, for the documents."""
    groups = {}
    for row in rows:
        groups.setdefault((row["class"], row["port"]), []).append(row)
    lines = []
    for (kind, port), members in sorted(groups.items()):
        lengths = {wire: max(member[f"{wire}_um"] for member in members) for wire in WIRES}
        main = max(lengths, key=lengths.get)
        lines.append((kind, port, len(members), main, lengths[main],
                      min(member["C_fF"] for member in members),
                      max(member["C_fF"] for member in members),
                      max(member["R_ohm"] for member in members)))
    return lines


def write(rows, figures, csv_path, spice_path, tech_lef):
    fields = ["node", "class", "port"] + [f"{wire}_{unit}" for wire in WIRES for unit in ("um", "fF")] + ["C_fF", "spine", "R_ohm"]
    with open(csv_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    with open(spice_path, "w") as handle:
        handle.write("* wire_loads.spice   Drawn wire capacitance of the SRAM macro's long nets\n")
        handle.write("* Written by make_decks.py through loads.py from the macro's GDS view and\n")
        handle.write(f"* the per-micron figures of {os.path.basename(tech_lef)}. Do not edit.\n")
        handle.write("* layer     ohm/sq   pF/um2        pF/um\n")
        for wire in WIRES:
            handle.write(f"* {wire:8s} {figures[wire]['RPERSQ']:7.3f}   {figures[wire]['CPERSQDIST']:.4e}   {figures[wire]['EDGECAPACITANCE']:.4e}\n")
        for index, row in enumerate(rows):
            handle.write(f"Cwire{index:<4d} {row['node']:40s} 0        {row['C_fF']:8.3f}f  $ {row['class']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", default=GDS)
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--spice", required=True)
    arguments = parser.parse_args()
    rows, figures = measure(arguments.gds, arguments.tech_lef, arguments.netlist)
    write(rows, figures, arguments.csv, arguments.spice, arguments.tech_lef)
    print(f"{'class':18s} {'port':>4s} {'nets':>4s} {'layer':>5s} {'length um':>9s} {'C min fF':>8s} {'C max fF':>8s} {'R max ohm':>9s}")
    for line in summary(rows):
        print(f"{line[0]:18s} {line[1]:>4s} {line[2]:4d} {line[3]:>5s} {line[4]:9.1f} {line[5]:8.2f} {line[6]:8.2f} {line[7]:9.0f}")


if __name__ == "__main__":
    main()
