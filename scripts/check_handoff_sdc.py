#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_handoff_sdc.py   Hand-off constraints are plain SDC
# ---------------------------------------------------------------
import argparse
import os
import sys

LEVELS = ("xtc_quad", "xtc_top")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")

# The commands of SDC 2.1, its object queries included, and Tcl's list,
# which SDC allows for a list of objects
SDC_COMMANDS = {
    "list",
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "create_voltage_area", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "sdc_version", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_level_shifter_strategy", "set_level_shifter_threshold", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout",
    "set_max_leakage_power", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}


class Unread(Exception):
    pass


class Script:
    """Tcl words of one file, with the commands and substitutions it holds."""

    def __init__(self, text):
        self.text = text
        self.at = 0
        self.commands = []
        self.variables = []

    def line(self, at=None):
        return self.text.count("\n", 0, self.at if at is None else at) + 1

    def peek(self):
        return self.text[self.at] if self.at < len(self.text) else ""

    def braced(self):
        start = self.at
        depth = 0
        while self.at < len(self.text):
            char = self.text[self.at]
            if char == "\\":
                self.at += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    self.at += 1
                    return
            self.at += 1
        raise Unread(f"line {self.line(start)}: brace never closed")

    def substitution(self):
        char = self.peek()
        if char == "\\":
            self.at += 2
        elif char == "$":
            self.variables.append(self.line())
            self.at += 1
        elif char == "[":
            start = self.at
            self.at += 1
            self.script("]")
            if self.peek() != "]":
                raise Unread(f"line {self.line(start)}: bracket never closed")
            self.at += 1
        else:
            self.at += 1

    def word(self, close):
        char = self.peek()
        if char == "{":
            start = self.at
            self.braced()
            return self.text[start + 1:self.at - 1]
        if char == '"':
            start = self.at
            self.at += 1
            while self.peek() not in ('"', ""):
                self.substitution()
            if self.peek() != '"':
                raise Unread(f"line {self.line(start)}: quote never closed")
            self.at += 1
            return self.text[start + 1:self.at - 1]
        start = self.at
        while self.peek() not in ("", " ", "\t", "\n", ";") and self.peek() != close:
            if self.text.startswith("\\\n", self.at):
                break
            self.substitution()
        return self.text[start:self.at]

    def script(self, close=""):
        while True:
            words = []
            start = self.at
            while True:
                char = self.peek()
                if self.text.startswith("\\\n", self.at):
                    self.at += 2
                elif char in (" ", "\t"):
                    self.at += 1
                elif char == "#" and not words:
                    while self.peek() not in ("\n", ""):
                        self.at += 2 if self.peek() == "\\" else 1
                elif char in ("\n", ";"):
                    self.at += 1
                    break
                elif char == "" or char == close:
                    break
                else:
                    words.append(self.word(close))
            if words:
                self.commands.append((self.line(start), words[0]))
            if self.peek() == "" or self.peek() == close:
                return


def check(path):
    """Faults of one SDC file, or an empty list."""
    if not os.path.isfile(path):
        return ["missing"]
    text = open(path, encoding="utf-8", errors="replace").read()
    script = Script(text)
    try:
        script.script()
    except Unread as fault:
        return [f"not read: {fault}"]
    faults = []
    for line, name in script.commands:
        if name == "source":
            faults.append(f"line {line}: source")
        elif name not in SDC_COMMANDS:
            faults.append(f"line {line}: {name} is not an SDC command")
    for line in script.variables:
        faults.append(f"line {line}: $ substitution")
    if not any(name == "create_clock" for _, name in script.commands):
        faults.append("no create_clock")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off SDC is plain SDC")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    failed = []
    names = [f"{level}/{level}_{mode}_{corner}.sdc" for level in LEVELS for mode in MODES for corner in CORNERS]
    for name in names:
        faults = check(os.path.join(arguments.folder, name))
        for fault in faults[:5]:
            print(f"{name}: {fault}")
        if len(faults) > 5:
            print(f"{name}: {len(faults) - 5} more")
        if faults:
            failed.append(f"{name} {faults[0]}")

    if failed:
        print(f"FAIL handoff_sdc {len(failed)} of {len(names)} files: {failed[0]}")
        sys.exit(1)
    print(f"PASS handoff_sdc {len(names)} of {len(names)} files plain SDC, "
          f"both modes of both levels at {', '.join(CORNERS)}")


if __name__ == "__main__":
    main()
