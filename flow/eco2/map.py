#!/usr/bin/env python3
# ---------------------------------------------------------------
# map.py   ECO 2 logic mapped onto the spare cells
# ---------------------------------------------------------------
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict


def fail(reason):
    sys.exit(f"map.py: {reason}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ===============================================================
# Boolean functions of the Liberty view
# ===============================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'&*|+^()]))")


def parse_function(text):
    """Liberty function text as a tree of ('var', name), ('const', bit) and
    ('not' | 'and' | 'or' | 'xor', operands)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"bad function {text!r}")
        position = match.end()
        name, bit, symbol = match.groups()
        tokens.append(("var", name) if name else ("const", int(bit)) if bit else ("op", symbol))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def expression():
        node = xor_term()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = and_term()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, and_term())
        return node

    def and_term():
        node = factor()
        while True:
            if peek() in (("op", "&"), ("op", "*")):
                take()
                node = ("and", node, factor())
            elif peek()[0] in ("var", "const") or peek() in (("op", "!"), ("op", "(")):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", factor())
        elif (kind, value) == ("op", "("):
            node = expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"bad function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = expression()
    if peek()[0] != "end":
        raise ValueError(f"bad function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(operand) for operand in tree[1:]))


def python_code(tree):
    kind = tree[0]
    if kind == "var":
        return f"v_{tree[1]}"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def compile_function(tree, names):
    """A function of (mask, *values of names) on bit-parallel integers."""
    arguments = ", ".join(f"v_{name}" for name in names)
    return eval(f"lambda mask{', ' if names else ''}{arguments}: {python_code(tree)}")


# ===============================================================
# Liberty cells
# ===============================================================

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
REGISTER_FUNCTIONS = ("next_state", "clear", "preset")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.register = {}

    @property
    def sequential(self):
        return self.state is not None

    @property
    def flop(self):
        return "next_state" in self.register

    def identity_input(self):
        if len(self.outputs) == 1:
            tree = next(iter(self.outputs.values()))
            if tree[0] == "var" and tree[1] in self.inputs:
                return tree[1]
        return None

    def inverter_input(self):
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            tree = next(iter(self.outputs.values()))
            if tree == ("not", ("var", self.inputs[0])):
                return self.inputs[0]
        return None


def liberty_groups(text):
    """Nested groups of one cell as (kind, argument, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    for match in LIBERTY_ITEM.finditer(LIBERTY_COMMENT.sub("", text)):
        kind, argument, attribute, value, close = match.groups()
        if kind:
            group = (kind, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif close and len(stack) > 1:
            stack.pop()
    return root[3]


def read_liberty(path, wanted):
    text = read_text(path)
    headers = list(LIBERTY_CELL.finditer(text))
    cells = {}
    for number, header in enumerate(headers):
        name = header.group(1)
        if name not in wanted:
            continue
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        groups = liberty_groups(text[header.end():end])
        cell = Cell(name)
        for kind, argument, attributes, children in groups:
            if kind in ("ff", "latch"):
                state = [part.strip().strip('"') for part in argument.split(",")]
                cell.state = [(state[0], None)]
                if len(state) > 1:
                    cell.state.append((state[1], state[0]))
                if kind == "ff":
                    if "next_state" not in attributes:
                        fail(f"{path}: flip-flop {name} has no next_state")
                    cell.register = {function: attributes[function] for function in REGISTER_FUNCTIONS
                                     if function in attributes}
            elif kind == "statetable":
                # Integrated clock gates hold their enable in a table's
                # internal node, which is taken as a free state here.
                nodes = argument.split(",")[-1].strip().strip('"').split()
                cell.state = [(node, None) for node in nodes]
        for kind, argument, attributes, children in groups:
            if kind != "pin":
                continue
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.append(argument)
            elif direction == "output":
                function = attributes.get("function", attributes.get("state_function"))
                if function is None:
                    fail(f"{path}: output {name}/{argument} has no function")
                cell.outputs[argument] = function
            elif direction != "internal":
                fail(f"{path}: pin {name}/{argument} has direction {direction}")
        try:
            cell.outputs = {pin: parse_function(function) for pin, function in cell.outputs.items()}
            cell.register = {kind: parse_function(function) for kind, function in cell.register.items()}
        except ValueError as error:
            fail(f"{path}: cell {name}: {error}")
        cells[name] = cell
    return cells


# ===============================================================
# Cell LEF
# ===============================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths, wanted):
    macros = {}
    for path in paths:
        macro = pin = None
        boxes = []
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] in wanted:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, boxes = words[1], []
            elif words[0] == "RECT" and pin:
                boxes.append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if boxes:
                    left = min(box[0] for box in boxes)
                    bottom = min(box[1] for box in boxes)
                    right = max(box[2] for box in boxes)
                    top = max(box[3] for box in boxes)
                    macro.pins[pin] = ((left + right) / 2, (bottom + top) / 2)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    missing = set(wanted) - set(macros)
    if missing:
        fail(f"no LEF for {', '.join(sorted(missing))}")
    return macros


# ===============================================================
# Gate-level Verilog
# ===============================================================

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bB][01]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]:;,.=])
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.vectors = set()
        self.instances = {}
        self.aliases = {}


def verilog_statements(path, text):
    statement = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed netlist line: {text.splitlines()[line - 1].strip()[:160]}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if not statement:
                start = line
            if kind == "escaped":
                value = value[1:]
            statement.append((kind, value))
            if value == ";" and kind == "symbol" or value == "endmodule" and kind == "name":
                yield start, statement
                statement = []
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    if statement:
        fail(f"{path}:{start}: unterminated netlist statement")


def net_reference(tokens, index):
    """One net of a connection: a name, a bit of a vector or a constant."""
    kind, value = tokens[index]
    if kind == "constant":
        return value[-1] == "1" and "1'b1" or "1'b0", index + 1
    if kind not in ("name", "escaped"):
        return None, index
    if tokens[index + 1:index + 2] == [("symbol", "[")] and len(tokens) > index + 3 \
            and tokens[index + 2][0] == "number" and tokens[index + 3] == ("symbol", "]"):
        return f"{value}[{tokens[index + 2][1]}]", index + 4
    return value, index + 1


def read_verilog(path):
    netlist = Netlist(path)
    for line, tokens in verilog_statements(path, read_text(path)):
        words = [value for _, value in tokens]
        head = words[0]

        def unparsed():
            fail(f"{path}:{line}: unparsed netlist line: {' '.join(words)[:160]}")

        if head == "module":
            if netlist.module:
                fail(f"{path}:{line}: a second module, but the netlist must be flat")
            netlist.module = words[1]
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            index, width = 1, None
            if words[1] == "[":
                if len(words) < 6 or words[3] != ":" or words[5] != "]":
                    unparsed()
                high, low = int(words[2]), int(words[4])
                width = range(min(high, low), max(high, low) + 1)
                index = 6
            names = words[index:-1]
            if not names or any(kind not in ("name", "escaped") for kind, _ in tokens[index:-1:2]) \
                    or any(value != "," for value in names[1::2]):
                unparsed()
            for name in names[0::2]:
                bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                if width:
                    netlist.vectors.add(name)
                if head == "inout":
                    fail(f"{path}:{line}: inout port {name} is not modelled")
                if head == "input":
                    netlist.inputs.extend(bits)
                elif head == "output":
                    netlist.outputs.extend(bits)
        elif head == "assign":
            target, index = net_reference(tokens, 1)
            if target is None or words[index] != "=":
                unparsed()
            source, index = net_reference(tokens, index + 1)
            if source is None or index != len(tokens) - 1:
                unparsed()
            if target in netlist.vectors or source in netlist.vectors:
                fail(f"{path}:{line}: whole vector in assign {target} = {source}")
            netlist.aliases[target] = source
        elif tokens[0][0] in ("name", "escaped") and len(tokens) > 3 \
                and tokens[1][0] in ("name", "escaped") and words[2] == "(":
            master, name, pins = head, words[1], {}
            index = 3
            while words[index] != ")":
                if words[index] != "." or words[index + 2] != "(":
                    unparsed()
                pin = words[index + 1]
                net, index = net_reference(tokens, index + 3)
                if words[index] != ")":
                    unparsed()
                if net is not None:
                    if net in netlist.vectors:
                        fail(f"{path}:{line}: whole vector {net} on pin {name}/{pin}")
                    pins[pin] = net
                index += 1
                if words[index] == ",":
                    index += 1
            if index != len(words) - 2:
                unparsed()
            if name in netlist.instances:
                fail(f"{path}:{line}: instance {name} appears twice")
            netlist.instances[name] = (master, pins)
        else:
            unparsed()
    if not netlist.module or not netlist.instances:
        fail(f"{path}: no module with instances")
    return netlist


# ===============================================================
# Routed DEF
# ===============================================================

def plain(name):
    """A name as both the DEF and the Verilog spell it once escapes go."""
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.components = {}
        self.ports = {}
        self.pin_nets = {}
        self.port_nets = {}
        self.net_layers = {}


DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
DEF_PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_sections(path, text):
    """Statements of the COMPONENTS, PINS and NETS sections."""
    sections = defaultdict(list)
    section = None
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "UNITS":
                sections["UNITS"].append(line)
            continue
        if words[:2] == ["END", section]:
            if statement:
                fail(f"{path}:{number}: unterminated statement in {section}")
            section = None
            continue
        if not statement and words[0] != "-":
            fail(f"{path}:{number}: unparsed line in {section}: {line.strip()[:120]}")
        if section == "NETS" and statement and words[0] in ("+", "NEW"):
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[section].append(" ".join(statement))
                statement = []
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            sections[section].append(" ".join(statement))
            statement = []
    if section is not None:
        fail(f"{path}: section {section} has no end")
    return sections


def read_tech_lef(path):
    """Routing layers and the layers of every via of the technology LEF."""
    layers = set()
    vias = {}
    via = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and words[1:2] == ["ROUTING"]:
            layers.add(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via is not None:
            vias[via].add(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    if not layers or not vias:
        fail(f"{path}: no routing layers or vias")
    return layers, vias


def read_def(path, routing_layers, tech_vias):
    layout = Layout()
    sections = def_sections(path, read_text(path))
    for line in sections["UNITS"]:
        layout.units = float(line.split()[3])
    for statement in sections["COMPONENTS"]:
        match = DEF_COMPONENT.match(statement)
        if not match:
            fail(f"{path}: unparsed component {statement[:120]}")
        name, master, rest = match.groups()
        placement = DEF_PLACEMENT.search(rest)
        if placement:
            x, y, orient = placement.groups()
            place = (int(x) / layout.units, int(y) / layout.units, orient)
        else:
            place = None
        layout.components[plain(name)] = (name, master, place)
    for statement in sections["PINS"]:
        words = statement.split()
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        placement = DEF_PLACEMENT.search(statement)
        place = None
        if placement:
            x, y, _ = placement.groups()
            place = (int(x) / layout.units, int(y) / layout.units)
        layout.ports[plain(words[1])] = (words[1], place)
        layout.port_nets[plain(words[1])] = net
    via_layers = dict(tech_vias)
    for statement in sections["VIAS"]:
        words = statement.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            via_layers[words[1]] = set(words[at + 1:at + 4])
    for statement in sections["NETS"]:
        words = statement.split()
        name = words[1]
        body = statement.split("+", 1)[0]
        for instance, pin in DEF_CONNECTION.findall(body):
            if instance == "PIN":
                layout.port_nets[plain(pin)] = name
            else:
                layout.pin_nets[(plain(instance), pin)] = name
        layers = set()
        for word in words:
            if word in routing_layers:
                layers.add(word)
            elif word in via_layers:
                layers |= via_layers[word]
        layout.net_layers[plain(name)] = layers
    if not layout.components:
        fail(f"{path}: no components")
    return layout


ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def pin_point(layout, macros, instance, pin):
    """Centre of a placed cell's pin in um."""
    _, master, place = layout.components[instance]
    if place is None:
        fail(f"instance {instance} is not placed")
    x, y, orient = place
    macro = macros[master]
    if orient not in ORIENTATIONS:
        fail(f"instance {instance} has orientation {orient}, which is not handled")
    offset_x, offset_y = macro.pins.get(pin, (macro.width / 2, macro.height / 2))
    dx, dy = ORIENTATIONS[orient](offset_x, offset_y, macro.width, macro.height)
    return x + dx, y + dy


# ===============================================================
# Spare list
# ===============================================================

class Spare:
    def __init__(self, name, master, group, x, y):
        self.name = name
        self.master = master
        self.group = group
        self.x = x
        self.y = y


def read_spares(path):
    spares = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            fail(f"{path}:{number}: expected 'name type group x_um y_um': {line.strip()}")
        try:
            spares.append(Spare(words[0], words[1], words[2], float(words[3]), float(words[4])))
        except ValueError:
            fail(f"{path}:{number}: bad place: {line.strip()}")
    names = [spare.name for spare in spares]
    if len(set(names)) != len(names):
        fail(f"{path}: a spare is listed twice")
    if not spares:
        fail(f"{path}: no spare cells")
    return spares


# ===============================================================
# Logic model of a netlist
# ===============================================================

class Design:
    """A flat netlist joined to its cells: drivers, loads, state elements
    and an evaluation order of the combinational logic."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.instances = {}
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                if pins:
                    fail(f"{netlist.path}: {name} is a {master}, which has no Liberty view")
                continue
            cell = cells[master]
            for pin in pins:
                if pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"{netlist.path}: {master} has no signal pin {pin} ({name})")
            self.instances[name] = (cell, pins)
            if cell.flop:
                self.registers[name] = cell
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for constant in ("1'b0", "1'b1"):
            self.driver[constant] = ("constant", constant)
        for target, source in netlist.aliases.items():
            self.set_driver(target, ("alias", source))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.set_driver(net, ("cell", name, pin))
        self.order = self.evaluation_order()

    def set_driver(self, net, driver):
        if net in self.driver:
            fail(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = driver

    def evaluation_order(self):
        """Cells and aliases in an order where every input comes first."""
        steps = []
        waiting = {}
        users = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            needed = set()
            for pin, tree in cell.outputs.items():
                needed |= {pins[variable] for variable in variables(tree)
                           if variable in cell.inputs and variable in pins}
                missing = [variable for variable in variables(tree)
                           if variable in cell.inputs and variable not in pins]
                if missing and pin in pins:
                    fail(f"{self.netlist.path}: {name} has open input {missing[0]}")
            for net in needed:
                if net not in self.driver:
                    fail(f"{self.netlist.path}: net {net} into {name} has no driver")
                users[net].append(("cell", name))
            waiting[("cell", name)] = len(needed)
        for target, source in self.netlist.aliases.items():
            if source not in self.driver:
                fail(f"{self.netlist.path}: net {source} has no driver")
            users[source].append(("alias", target))
            waiting[("alias", target)] = 1
        ready = [step for step, count in waiting.items() if count == 0]
        known = set(net for net, driver in self.driver.items() if driver[0] in ("port", "constant"))
        for net in known:
            for step in users[net]:
                waiting[step] -= 1
                if waiting[step] == 0:
                    ready.append(step)
        while ready:
            step = ready.pop()
            steps.append(step)
            if step[0] == "alias":
                produced = [step[1]]
            else:
                cell, pins = self.instances[step[1]]
                produced = [pins[pin] for pin in cell.outputs if pin in pins]
            for net in produced:
                for user in users[net]:
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [step for step, count in waiting.items() if count > 0]
        if stuck:
            fail(f"{self.netlist.path}: combinational loop through {stuck[0][1]}")
        return steps

    def held_fanout(self, held):
        """Nets that depend on a held input, which are never reused."""
        reached = set(held)
        for step in self.order:
            if step[0] == "alias":
                if self.netlist.aliases[step[1]] in reached:
                    reached.add(step[1])
                continue
            cell, pins = self.instances[step[1]]
            for pin, tree in cell.outputs.items():
                if pin in pins and any(pins.get(variable) in reached for variable in variables(tree)):
                    reached.add(pins[pin])
        return reached


# ===============================================================
# Random simulation
# ===============================================================

def simulate(design, functions, width, seed, round_number, held):
    """Values of every net, and the next state, clear and preset of every
    register, for one round of patterns."""
    mask = (1 << width) - 1

    def pattern(key):
        return random.Random(f"{seed}:{round_number}:{key}").getrandbits(width)

    values = {"1'b0": 0, "1'b1": mask}
    for port in design.netlist.inputs:
        values[port] = (mask if held[port] else 0) if port in held else pattern("port:" + port)
    states = {}
    for name, (cell, pins) in design.instances.items():
        if cell.sequential:
            states[name] = {}
            for variable, complement in cell.state:
                if complement:
                    states[name][variable] = mask ^ states[name][complement]
                else:
                    states[name][variable] = pattern(f"state:{name}:{variable}")
    for step in design.order:
        if step[0] == "alias":
            values[step[1]] = values[design.netlist.aliases[step[1]]]
            continue
        name = step[1]
        cell, pins = design.instances[name]
        for pin, (function, names) in functions[cell.name]["outputs"].items():
            if pin not in pins:
                continue
            arguments = [values[pins[variable]] if variable in cell.inputs else states[name][variable]
                         for variable in names]
            values[pins[pin]] = function(mask, *arguments)

    registers = {}
    for name, cell in design.registers.items():
        pins = design.instances[name][1]
        registers[name] = {}
        for kind in REGISTER_FUNCTIONS:
            if kind not in functions[cell.name]["register"]:
                registers[name][kind] = 0
                continue
            function, names = functions[cell.name]["register"][kind]
            arguments = []
            for variable in names:
                if variable in cell.inputs:
                    if pins.get(variable) not in values:
                        fail(f"{design.netlist.path}: input {variable} of register {name} is open or undriven")
                    arguments.append(values[pins[variable]])
                else:
                    arguments.append(states[name][variable])
            registers[name][kind] = function(mask, *arguments)
    return values, registers


class Classes:
    """Nets sorted into classes of equal or complementary function over
    several rounds of random patterns. A class key joins each round's
    pattern set, taken with its first bit cleared, and the phase of the
    round against the first."""

    def __init__(self):
        self.digests = {}
        self.first = {}

    def add(self, key, bits, width, round_number):
        phase = bits & 1
        if round_number == 0:
            self.first[key] = phase
            self.digests[key] = hashlib.blake2b(digest_size=16)
        if phase:
            bits ^= (1 << width) - 1
        digest = self.digests[key]
        digest.update(bits.to_bytes((width + 7) // 8, "little"))
        digest.update(bytes([phase ^ self.first[key]]))

    def key(self, key):
        return self.digests[key].digest(), self.first[key]


def build_classes(old, new, cells, arguments, held):
    functions = {}
    for cell in cells.values():
        functions[cell.name] = {"outputs": {}, "register": {}}
        for group, trees in (("outputs", cell.outputs), ("register", cell.register)):
            for key, tree in trees.items():
                names = sorted(variables(tree))
                functions[cell.name][group][key] = (compile_function(tree, names), names)

    classes = Classes()
    width = arguments.width
    for round_number in range(arguments.patterns // width):
        for tag, design in (("old", old), ("new", new)):
            values, registers = simulate(design, functions, width, arguments.seed, round_number, held)
            for net, bits in values.items():
                classes.add((tag, "net", net), bits, width, round_number)
            for name, kinds in registers.items():
                for kind, bits in kinds.items():
                    classes.add((tag, kind, name), bits, width, round_number)
    return classes


# ===============================================================
# Changed registers
# ===============================================================

def data_pin(design, classes, tag, name):
    """The input pin of a register whose net carries its next state."""
    cell, pins = design.instances[name]
    wanted = classes.key((tag, "next_state", name))
    candidates = [pin for pin in cell.inputs if pin in pins and classes.key((tag, "net", pins[pin])) == wanted]
    if not candidates:
        fail(f"{design.netlist.path}: no input of register {name} carries its next state")
    return "D" if "D" in candidates else sorted(candidates)[0]


def changed_registers(old, new, classes, spare_names):
    old_registers = set(old.registers) - spare_names
    missing_new = sorted(old_registers - set(new.registers))
    missing_old = sorted(set(new.registers) - old_registers)
    if missing_new:
        fail(f"register {missing_new[0]} of {old.netlist.path} has no match in {new.netlist.path}"
             f" ({len(missing_new)} in all)")
    if missing_old:
        fail(f"register {missing_old[0]} of {new.netlist.path} has no match in {old.netlist.path}"
             f" ({len(missing_old)} in all)")
    for name in sorted(old_registers):
        for kind in ("clear", "preset"):
            if classes.key(("old", kind, name)) != classes.key(("new", kind, name)):
                fail(f"the {kind} of register {name} changes, but only data pins are mapped")
    return sorted(name for name in old_registers
                  if classes.key(("old", "next_state", name)) != classes.key(("new", "next_state", name)))


# ===============================================================
# New logic
# ===============================================================

class Gate:
    def __init__(self, number, master):
        self.number = number
        self.master = master
        self.inputs = {}
        self.loads = []
        self.level = 1
        self.spare = None
        self.spare_pins = {}
        self.centroid = None
        self.distance = 0.0

    @property
    def net(self):
        return f"eco2_net_{self.number}"


class Mapping:
    """The new functions of the changed registers, built as spare gates on
    top of old nets that already carry a needed function."""

    def __init__(self, old, new, classes, pool, reusable, avoided=()):
        self.old = old
        self.new = new
        self.classes = classes
        self.pool = pool
        self.avoided = set(avoided)
        self.gates = []
        self.decided = {}
        self.old_nets = defaultdict(list)
        for net in reusable:
            digest, phase = classes.key(("old", "net", net))
            self.old_nets[digest].append((net, phase))
        self.inverter = next((master for master in sorted(pool) if pool[master].inverter_input()), None)

    def new_gate(self, master):
        gate = Gate(len(self.gates) + 1, master)
        self.gates.append(gate)
        return gate

    def source(self, net):
        """('old', candidates) or ('gate', gate) that carries a new net."""
        net = self.through_buffers(net)
        if net in self.decided:
            return self.decided[net]
        digest, phase = self.classes.key(("new", "net", net))
        candidates = self.old_nets.get(digest, [])
        equal = sorted(name for name, other in candidates if other == phase)
        complement = sorted(name for name, other in candidates if other != phase)
        # A net to avoid, such as a register output with wire on a kept
        # layer, serves only where no other net or complement does.
        if any(name not in self.avoided for name in equal):
            equal = [name for name in equal if name not in self.avoided]
        elif any(name not in self.avoided for name in complement) and self.inverter:
            equal = []
            complement = [name for name in complement if name not in self.avoided]
        if equal:
            decision = ("old", equal)
        elif complement and self.inverter:
            gate = self.new_gate(self.inverter)
            gate.inputs[self.pool[self.inverter].inverter_input()] = ("old", complement)
            decision = ("gate", gate)
        else:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] != "cell":
                fail(f"new net {net} is carried by no old net and has no driving gate")
            name = driver[1]
            cell, pins = self.new.instances[name]
            if cell.sequential:
                fail(f"new net {net} comes from register {name}, whose output no old net carries")
            if cell.name not in self.pool:
                fail(f"gate {name} of {self.new.netlist.path} is a {cell.name}, which is not a spare type")
            gate = self.new_gate(cell.name)
            decision = ("gate", gate)
            self.decided[net] = decision
            for pin in cell.inputs:
                gate.inputs[pin] = self.source(pins[pin])
        self.decided[net] = decision
        return decision

    def through_buffers(self, net):
        while True:
            driver = self.new.driver.get(net)
            if driver and driver[0] == "alias":
                net = driver[1]
                continue
            if driver and driver[0] == "cell":
                cell, pins = self.new.instances[driver[1]]
                through = cell.identity_input()
                if through and not cell.sequential:
                    net = pins[through]
                    continue
            return net

    def levels(self, targets):
        """Longest distance of every gate from the registers that it feeds."""
        for register, _, decision in targets:
            if decision[0] == "gate":
                decision[1].loads.append(("register", register))
        for gate in self.gates:
            for pin, decision in gate.inputs.items():
                if decision[0] == "gate":
                    decision[1].loads.append(("gate", gate, pin))
        changed = True
        while changed:
            changed = False
            for gate in self.gates:
                for load in gate.loads:
                    if load[0] == "gate" and gate.level < load[1].level + 1:
                        gate.level = load[1].level + 1
                        changed = True


# ===============================================================
# Spare assignment
# ===============================================================

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Places:
    def __init__(self, layout, macros, old):
        self.layout = layout
        self.macros = macros
        self.old = old

    def pin(self, instance, pin):
        return pin_point(self.layout, self.macros, instance, pin)

    def driver(self, net):
        driver = self.old.driver[net]
        if driver[0] == "cell":
            return self.pin(driver[1], driver[2])
        if driver[0] == "port":
            port = self.layout.ports.get(driver[1])
            return port[1] if port else None
        return None


def centroid(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nearest_net(candidates, places, target):
    if target is None:
        return candidates[0]
    return min(candidates, key=lambda net: (distance(places.driver(net) or target, target), net))


def assign_spares(mapping, targets, spares, places, data_pins):
    free = defaultdict(list)
    for spare in spares:
        free[spare.master].append(spare)
    needed = defaultdict(int)
    for gate in mapping.gates:
        needed[gate.master] += 1
    short = [f"{master} needs {count}, has {len(free[master])}"
             for master, count in sorted(needed.items()) if count > len(free[master])]
    if short:
        fail("too few spares: " + "; ".join(short))

    register_points = {register: places.pin(register, data_pins[register]) for register, _, _ in targets}

    chosen = {}
    for gate in sorted(mapping.gates, key=lambda gate: (gate.level, gate.number)):
        load_points = []
        for load in gate.loads:
            if load[0] == "register":
                load_points.append(register_points[load[1]])
            else:
                load_points.append(load[1].spare_pins[load[2]])
        loads_centre = centroid(load_points)
        source_points = []
        for pin, decision in gate.inputs.items():
            if decision[0] == "old":
                net = nearest_net(decision[1], places, loads_centre)
                chosen[(gate.number, pin)] = net
                source_points.append(places.driver(net))
        gate.centroid = centroid(load_points + source_points)
        candidates = free[gate.master]
        spare = min(candidates, key=lambda spare: (distance(spare_centre(spare, places), gate.centroid),
                                                   spare.name))
        candidates.remove(spare)
        gate.spare = spare
        gate.distance = distance(spare_centre(spare, places), gate.centroid)
        gate.spare_pins = {pin: places.pin(spare.name, pin) for pin in gate.inputs}
    return chosen


def spare_centre(spare, places):
    macro = places.macros[spare.master]
    return spare.x + macro.width / 2, spare.y + macro.height / 2


# ===============================================================
# Edit script and changed nets
# ===============================================================

def tcl(value):
    if "{" in value or "}" in value:
        fail(f"name {value} holds a brace, which the edit script cannot quote")
    return "{" + value + "}"


def write_edits(path, mapping, targets, chosen, layout, old, data_pins, sources):
    def def_instance(name):
        return layout.components[name][0]

    reused = {}
    lines = []

    def reused_net(net):
        if net not in reused:
            reused[net] = len(reused) + 1
            driver = old.driver[net]
            if driver[0] == "cell":
                lines.append(f"set reused({reused[net]}) [eco_net_of {tcl(def_instance(driver[1]))} {driver[2]}]")
            elif driver[0] == "port":
                lines.append(f"set reused({reused[net]}) [eco_port_net {tcl(layout.ports[driver[1]][0])}]")
            else:
                fail(f"old net {net} is driven by {driver[0]} {driver[1]}, which the edit cannot reach")
        return f"$reused({reused[net]})"

    with open(path, "w") as out:
        out.write("# Generated by flow/eco2/map.py from the routed netlist and the spare list. Do not edit.\n\n")
        out.write("set block [ord::get_db_block]\n\n")
        out.write(EDIT_PROCS)

        out.write("\n# ===============================================================\n")
        out.write("# Nets of the new gates\n")
        out.write("# ===============================================================\n\n")
        for gate in mapping.gates:
            out.write(f"set net({gate.number}) [eco_new_net {gate.net}]\n")

        body = []
        for gate in mapping.gates:
            spare = def_instance(gate.spare.name)
            body.append("")
            body.append(f"# gate {gate.number}, {short_type(gate.master)}")
            for pin, decision in sorted(gate.inputs.items()):
                if decision[0] == "old":
                    net = reused_net(chosen[(gate.number, pin)])
                else:
                    net = f"$net({decision[1].number})"
                body.append(f"eco_connect {tcl(spare)} {pin} {net}")
            output = next(iter(mapping.pool[gate.master].outputs))
            body.append(f"eco_drive   {tcl(spare)} {output} $net({gate.number})")

        registers = []
        for register, _, decision in targets:
            if decision[0] == "old":
                net = reused_net(sources[register])
            else:
                net = f"$net({decision[1].number})"
            registers.append(f"eco_connect {tcl(def_instance(register))} {data_pins[register]} {net}")

        out.write("\n# ===============================================================\n")
        out.write("# Old nets that carry a needed function\n")
        out.write("# ===============================================================\n\n")
        out.write("\n".join(lines) + "\n")
        out.write("\n# ===============================================================\n")
        out.write("# Spare gates\n")
        out.write("# ===============================================================\n")
        out.write("\n".join(body) + "\n")
        out.write("\n# ===============================================================\n")
        out.write("# Register data pins\n")
        out.write("# ===============================================================\n\n")
        out.write("\n".join(registers) + "\n")
    return sorted(reused)


EDIT_PROCS = """\
proc eco_pin {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$instance has no pin $pin"
    }
    return $iterm
}

proc eco_net_of {instance pin} {
    set net [[eco_pin $instance $pin] getNet]
    if {$net eq "NULL"} {
        error "$instance/$pin drives no net"
    }
    return $net
}

proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net at port $port"
    }
    return [$bterm getNet]
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

proc eco_connect {instance pin net} {
    set iterm [eco_pin $instance $pin]
    $iterm disconnect
    $iterm connect $net
}

# A spare's output must still be open, or the spare is in use already.
proc eco_drive {instance pin net} {
    set iterm [eco_pin $instance $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "$instance/$pin drives [[$iterm getNet] getName] already"
    }
    $iterm connect $net
}
"""


def changed_nets(mapping, targets, layout, old, reused_names, data_pins):
    nets = {gate.net for gate in mapping.gates}

    def def_net(instance, pin):
        name = layout.pin_nets.get((instance, pin))
        if name is None:
            fail(f"the DEF has no net at {instance}/{pin}")
        return name

    for net in reused_names:
        driver = old.driver[net]
        if driver[0] == "cell":
            nets.add(def_net(driver[1], driver[2]))
        else:
            nets.add(layout.port_nets[driver[1]])
    for gate in mapping.gates:
        for pin in gate.inputs:
            if (gate.spare.name, pin) in layout.pin_nets:
                nets.add(def_net(gate.spare.name, pin))
    for register, _, _ in targets:
        nets.add(def_net(register, data_pins[register]))
    return sorted(nets)


# ===============================================================
# Report
# ===============================================================

def short_type(master):
    return master.split("__")[-1]


def write_report(path, arguments, changed, mapping, targets, chosen, sources, reused, nets, spares, data_pins):
    counts = defaultdict(int)
    for gate in mapping.gates:
        counts[gate.master] += 1
    available = defaultdict(int)
    for spare in spares:
        available[spare.master] += 1
    longest = max(mapping.gates, key=lambda gate: gate.distance, default=None)

    lines = []
    lines.append(f"{'changed registers':<24} {len(changed):>8}")
    lines.append(f"{'spare gates':<24} {len(mapping.gates):>8}")
    lines.append(f"{'reused nets':<24} {len(reused):>8}")
    lines.append(f"{'moved data pins':<24} {len(targets):>8}")
    lines.append(f"{'changed nets':<24} {len(nets):>8}")
    lines.append(f"{'longest distance (um)':<24} {longest.distance if longest else 0.0:>8.1f}")
    lines.append(f"{'random patterns':<24} {arguments.patterns:>8}")
    lines.append("")
    lines.append("Spare use by type")
    lines.append(f"  {'type':<12} {'used':>6} {'pool':>6}")
    for master in sorted(set(counts) | set(available)):
        lines.append(f"  {short_type(master):<12} {counts[master]:>6} {available[master]:>6}")
    lines.append(f"  {'total':<12} {len(mapping.gates):>6} {len(spares):>6}")
    lines.append("")
    lines.append("Spare gates, from the registers backwards (distance: spare centre to the centroid"
                 " of the pins that the gate joins, Manhattan, um)")
    lines.append(f"  {'gate':>5} {'type':<10} {'spare':<34} {'group':>6} {'x':>9} {'y':>9} {'distance':>9}")
    for gate in sorted(mapping.gates, key=lambda gate: (gate.level, gate.number)):
        spare = gate.spare
        lines.append(f"  {gate.number:>5} {short_type(gate.master):<10} {spare.name:<34} {spare.group:>6}"
                     f" {spare.x:>9.3f} {spare.y:>9.3f} {gate.distance:>9.1f}")
    lines.append("")
    lines.append("Reused old nets")
    readers = defaultdict(list)
    for (number, pin), net in chosen.items():
        readers[net].append(f"gate {number}/{pin}")
    for register, net in sources.items():
        readers[net].append(f"{register}")
    for net in reused:
        lines.append(f"  {net:<52} {', '.join(sorted(readers[net]))}")
    lines.append("")
    lines.append("Moved data pins")
    for register, old_net, decision in targets:
        new = sources[register] if decision[0] == "old" else f"eco2_net_{decision[1].number}"
        lines.append(f"  {register}/{data_pins[register]:<4} {old_net} -> {new}")
    lines.append("")
    lines.append("Changed registers")
    for name in changed:
        lines.append(f"  {name}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return counts


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the partition with its spares")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--spares", required=True, help="spare list: name type group x_um y_um")
    parser.add_argument("--new-netlist", required=True, help="synthesis of the patched RTL on the pool's types")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--keep-layers", nargs="*", default=[],
                        help="layers whose wires stay: an old net with wire there is reused only if it must be")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input held constant, such as scan_en=0")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--width", type=int, default=4096, help="patterns simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--nets", required=True, help="list of changed nets to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--trims", required=True, help="old data nets to cut back from their register, to write")
    parser.add_argument("--first", required=True, help="reused nets to route first, to write")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares not to use")
    parser.add_argument("--counts", help="spare counts by type to write")
    arguments = parser.parse_args()
    if arguments.patterns < arguments.width or arguments.patterns % arguments.width:
        fail("--patterns must be a multiple of --width")

    held = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: give PORT=0 or PORT=1")
        held[port] = int(value)

    # Inputs
    spares = read_spares(arguments.spares)
    old_netlist = read_verilog(arguments.netlist)
    new_netlist = read_verilog(arguments.new_netlist)
    routing_layers, tech_vias = read_tech_lef(arguments.tech_lef)
    layout = read_def(arguments.def_file, routing_layers, tech_vias)
    unknown = sorted(set(arguments.keep_layers) - routing_layers - set().union(*tech_vias.values()))
    if unknown:
        fail(f"kept layer {unknown[0]} is not in {arguments.tech_lef}")
    for port in held:
        if port not in old_netlist.inputs or port not in new_netlist.inputs:
            fail(f"held input {port} is not an input of both netlists")

    masters = {master for master, _ in old_netlist.instances.values()}
    masters |= {master for master, _ in new_netlist.instances.values()}
    masters |= {spare.master for spare in spares}
    cells = read_liberty(arguments.liberty, masters)
    missing_pool = sorted({spare.master for spare in spares} - set(cells))
    if missing_pool:
        fail(f"spare type {missing_pool[0]} has no Liberty view")

    # Spares in the layout
    spare_names = set()
    for spare in spares:
        instance = old_netlist.instances.get(spare.name)
        if instance is None or instance[0] != spare.master:
            fail(f"spare {spare.name} ({spare.master}) is not in {arguments.netlist}")
        component = layout.components.get(spare.name)
        if component is None or component[2] is None:
            fail(f"spare {spare.name} is not placed in {arguments.def_file}")
        if abs(component[2][0] - spare.x) > 0.001 or abs(component[2][1] - spare.y) > 0.001:
            fail(f"spare {spare.name} stands at {component[2][0]:.3f} {component[2][1]:.3f} in the DEF,"
                 f" not at {spare.x:.3f} {spare.y:.3f}")
        spare_names.add(spare.name)
    ties = {master for master in {spare.master for spare in spares}
            if cells[master].outputs and all(tree[0] == "const" for tree in cells[master].outputs.values())}
    pool = {master: cells[master] for master in {spare.master for spare in spares} - ties
            if cells[master].outputs and not cells[master].sequential}
    logic_spares = [spare for spare in spares if spare.master in pool]

    old = Design(old_netlist, cells)
    new = Design(new_netlist, cells)
    for spare in logic_spares:
        pins = old_netlist.instances[spare.name][1]
        for pin in pool[spare.master].outputs:
            if pin in pins:
                fail(f"spare {spare.name} drives net {pins[pin]}, so it is not free")
        for pin in pool[spare.master].inputs:
            driver = old.driver.get(pins.get(pin))
            if driver is None or driver[0] != "cell" or not all(
                    tree[0] == "const" for tree in old.instances[driver[1]][0].outputs.values()):
                fail(f"spare input {spare.name}/{pin} is not tied")

    # A used spare's tie net loses the spare's pins and is laid anew, so a
    # spare whose tie net has wire on a kept layer is left unused.
    kept_layers = set(arguments.keep_layers)
    tied_on_kept = sorted(spare.name for spare in logic_spares
                          if any(layout.net_layers.get(net, set()) & kept_layers
                                 for pin, net in old_netlist.instances[spare.name][1].items()
                                 if pin in pool[spare.master].inputs))
    logic_spares = [spare for spare in logic_spares if spare.name not in tied_on_kept]

    # Spares that the route of an earlier mapping could not reach
    unknown = sorted(set(arguments.avoid) - {spare.name for spare in spares})
    if unknown:
        fail(f"avoided spare {unknown[0]} is not in {arguments.spares}")
    logic_spares = [spare for spare in logic_spares if spare.name not in arguments.avoid]

    macros = read_lef(arguments.lef, {master for _, master, _ in layout.components.values()
                                      if master in cells})

    # Functions
    classes = build_classes(old, new, cells, arguments, held)
    changed = changed_registers(old, new, classes, spare_names)
    if not changed:
        fail("no register changes its function")

    # A reused net keeps its wire and gains branches, which the router may
    # lay anew. An old net with wire on a kept layer is therefore reused
    # only where no other can be: a register's output or a port.
    excluded = old.held_fanout(set(held))
    on_kept = set()
    for net, driver in old.driver.items():
        if driver[0] == "cell" and not old.instances[driver[1]][0].sequential \
                and layout.net_layers.get(net, set()) & kept_layers:
            on_kept.add(net)
    reusable = [net for net, driver in old.driver.items()
                if net not in excluded and net not in on_kept and driver[0] in ("cell", "port")]
    avoided = {net for net in reusable if layout.net_layers.get(net, set()) & kept_layers}
    mapping = Mapping(old, new, classes, pool, reusable, avoided)
    data_pins = {}
    targets = []
    sources = {}
    for register in changed:
        data_pins[register] = data_pin(old, classes, "old", register)
        new_pin = data_pin(new, classes, "new", register)
        decision = mapping.source(new.instances[register][1][new_pin])
        targets.append((register, old.instances[register][1][data_pins[register]], decision))
    mapping.levels(targets)

    # Places
    places = Places(layout, macros, old)
    for register, _, decision in targets:
        if decision[0] == "old":
            sources[register] = nearest_net(decision[1], places, places.pin(register, data_pins[register]))
    chosen = assign_spares(mapping, targets, logic_spares, places, data_pins)

    # Outputs
    reused = write_edits(arguments.tcl, mapping, targets, chosen, layout, old, data_pins, sources)
    nets = changed_nets(mapping, targets, layout, old, reused, data_pins)
    with open(arguments.nets, "w") as out:
        out.write("\n".join(nets) + "\n")

    # A register's old data net with wire on a kept layer is cut back from
    # the register's pin rather than laid anew (flow/eco2/trim.py).
    trims = []
    for register, old_net, _ in targets:
        name = layout.pin_nets.get((register, data_pins[register]))
        if layout.net_layers.get(plain(name), set()) & kept_layers:
            trims.append(f"{name} {layout.components[register][0]} {data_pins[register]}")
    with open(arguments.trims, "w") as out:
        out.write("# Generated by flow/eco2/map.py: net, register and pin that the net loses\n")
        out.write("\n".join(trims) + ("\n" if trims else ""))

    # A reused net with wire on a kept layer gains branches, and the router
    # would lay its wire anew among the other changed nets. It is routed
    # first and alone, with every other wire held.
    deferred = []
    for net in reused:
        if net not in avoided:
            continue
        driver = old.driver[net]
        if driver[0] == "cell":
            deferred.append(layout.pin_nets[(driver[1], driver[2])])
        else:
            deferred.append(layout.port_nets[driver[1]])
    with open(arguments.first, "w") as out:
        out.write("# Generated by flow/eco2/map.py: reused nets with wire on a kept layer, routed first\n")
        out.write("\n".join(sorted(deferred)) + ("\n" if deferred else ""))
    counts = write_report(arguments.report, arguments, changed, mapping, targets, chosen, sources,
                          reused, nets, logic_spares, data_pins)
    if arguments.counts:
        with open(arguments.counts, "w") as out:
            for master in sorted({spare.master for spare in spares} - ties):
                out.write(f"{master} {counts.get(master, 0)}\n")
            out.write(f"total {len(mapping.gates)}\n")

    longest = max((gate.distance for gate in mapping.gates), default=0.0)
    print(f"changed registers {len(changed)}, spare gates {len(mapping.gates)}, reused nets {len(reused)},"
          f" changed nets {len(nets)}, longest distance {longest:.1f} um,"
          f" {len(on_kept)} old gate outputs on {' and '.join(sorted(kept_layers)) or 'no kept layer'} left out,"
          f" {len(deferred)} reused there and routed first,"
          f" {len(trims)} data nets to cut back, {len(tied_on_kept)} spares left out for their tie net,"
          f" {len(arguments.avoid)} avoided")


if __name__ == "__main__":
    main()
