#!/usr/bin/env python3
# ---------------------------------------------------------------
# strip_ports.py   Netlist copy without the named output ports
# ---------------------------------------------------------------
import re
import sys


# The scan outputs are left out of the equivalence proof, so they go from
# the netlist copy as they go from the reference: each becomes a wire.
def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {', '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
