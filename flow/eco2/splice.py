#!/usr/bin/env python3
# ---------------------------------------------------------------
# splice.py   Wires of the changed nets put into a DEF
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter


def fail(reason):
    sys.exit(f"splice.py: {reason}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(lines, name, path, optional=False):
    """Index of the first and last line of a DEF section."""
    start = next((number for number, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((number for number, line in enumerate(lines) if line.strip() == "END " + name), None)
    if optional and start is None and end is None:
        return None
    if start is None or end is None or end < start:
        fail(f"{path} has no {name} section")
    return start, end


def statements(lines, path):
    """The NETS section as an ordered list of (name, text)."""
    start, end = section(lines, "NETS", path)
    nets = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if current is None:
            if not line.startswith("    - "):
                fail(f"{path}:{number + 1}: unparsed line in NETS: {line.strip()[:120]}")
            current = [line.split()[1], [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            nets.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} has no end")
    return nets


def via_layers(paths):
    """Layers of each via that the technology LEF defines."""
    layers = {}
    for path in paths:
        name = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return layers


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fixed_shapes(text, fixed, vias):
    """Wires and vias of one net's routing on the fixed layers, as a
    multiset of (layer or via, coordinates)."""
    shapes = Counter()
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for token in re.findall(r"\([^)]*\)|[A-Za-z_][\w$]*", part[len(layer) + 1:]):
            if token.startswith("("):
                match = POINT.match(token)
                if not match:
                    continue
                x = x if match.group(1) == "*" else match.group(1)
                y = y if match.group(2) == "*" else match.group(2)
                points.append((x, y))
            elif token in vias and vias[token] & fixed:
                shapes[(token, x, y)] += 1
            elif token == "RECT" and layer in fixed:
                shapes[(layer, "rect", part)] += 1
        if layer in fixed and len(points) > 1:
            for first, second in zip(points, points[1:]):
                shapes[(layer, first, second)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that takes the wires")
    parser.add_argument("--routes", required=True, help="DEF that holds the routed changed nets")
    parser.add_argument("--nets", required=True, help="names of the rerouted nets, one a line")
    parser.add_argument("--base-nets", nargs="*", default=[],
                        help="lists of nets, first word of each line, whose changed wires the base holds,"
                             " such as those cut back from a lost pin")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--fixed", nargs="*", default=[], help="layers whose wires and vias must not change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_lines(arguments.base)
    routes = read_lines(arguments.routes)
    # An empty list stands for a session that routed nothing.
    changed = [line.strip() for line in read_lines(arguments.nets) if line.strip()]

    # The router uses only the technology's own vias, so the via lists
    # must be the same; a new via would need its definition carried over.
    own = section(base, "VIAS", arguments.base, optional=True)
    other = section(routes, "VIAS", arguments.routes, optional=True)
    own_vias = base[own[0]:own[1] + 1] if own else []
    other_vias = routes[other[0]:other[1] + 1] if other else []
    if own_vias != other_vias:
        fail(f"the VIAS sections of {arguments.base} and {arguments.routes} differ")

    routed = dict(statements(routes, arguments.routes))
    missing = [name for name in changed if name not in routed]
    if missing:
        fail(f"{len(missing)} rerouted nets are not regular nets of {arguments.routes}, such as {missing[0]}")

    nets = statements(base, arguments.base)
    names = {name for name, _ in nets}
    absent = [name for name in changed if name not in names]
    if absent:
        fail(f"{len(absent)} rerouted nets are not in {arguments.base}, such as {absent[0]}")

    # Nets that are not rerouted must come through the edit as they were,
    # apart from those whose changed wires the base holds.
    wanted = set(changed)
    trimmed = sorted({line.split()[0] for path in arguments.base_nets for line in read_lines(path)
                      if line.strip() and not line.startswith("#")})
    both = wanted & set(trimmed)
    if both:
        fail(f"net {sorted(both)[0]} is both rerouted and taken from the base")
    before = dict(statements(read_lines(arguments.start), arguments.start))
    altered = [name for name, text in nets if name not in wanted and name not in trimmed
               and before.get(name) != text]
    if altered:
        fail(f"{len(altered)} nets outside the rerouted list differ from {arguments.start}, such as {altered[0]}")

    # A rerouted net keeps exactly the wires and vias it had on the fixed
    # layers, and a new net has none there.
    fixed = set(arguments.fixed)
    vias = via_layers(arguments.lef)
    base_text = dict(nets)
    for name in changed + trimmed:
        old = fixed_shapes(before.get(name, ""), fixed, vias)
        new = fixed_shapes(routed[name] if name in wanted else base_text.get(name, ""), fixed, vias)
        if old != new:
            added = sum((new - old).values())
            removed = sum((old - new).values())
            fail(f"net {name} changed its wires on {', '.join(sorted(fixed))}: {added} shapes added, {removed} removed")

    start, end = section(base, "NETS", arguments.base)
    body = [routed[name] if name in wanted else text for name, text in nets]
    with open(arguments.out, "w") as out:
        out.writelines(base[:start + 1])
        out.writelines(body)
        out.writelines(base[end:])
    print(f"{arguments.out}: wires of {len(changed)} rerouted nets from {arguments.routes},"
          f" {len(trimmed)} changed in the base, no change on {', '.join(sorted(fixed)) or 'any fixed layer'}")


if __name__ == "__main__":
    main()
