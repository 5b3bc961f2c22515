#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_checksums.py   Hand-off manifest against recorded checksums
# ---------------------------------------------------------------
import argparse
import re
import sys


def read_recorded(path):
    recorded = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+([0-9a-f]{64})", line)
        if not match:
            sys.exit(f"FAIL checksums - {path}:{number}: not understood: {line}")
        recorded[match.group(1)] = match.group(2)
    if not recorded:
        sys.exit(f"FAIL checksums - {path}: no checksums")
    return recorded


def read_manifest(path):
    found = {}
    for line in open(path):
        match = re.match(r"(\S+)\s+([0-9a-f]{64})\s", line)
        if match:
            found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"FAIL checksums - {path}: no file lines")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off manifest with recorded checksums")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--recorded", required=True)
    arguments = parser.parse_args()

    recorded = read_recorded(arguments.recorded)
    found = read_manifest(arguments.manifest)

    faults = []
    for name, checksum in sorted(recorded.items()):
        if name not in found:
            faults.append(f"{name} missing")
            status = "missing"
        elif found[name] != checksum:
            faults.append(f"{name} differs")
            status = f"differs ({found[name][:12]} against {checksum[:12]})"
        else:
            status = "equal"
        print(f"{name:<28} {checksum[:12]}  {status}")

    if faults:
        print(f"FAIL checksums {len(recorded) - len(faults)} of {len(recorded)} equal: " + ", ".join(faults))
        return 1
    print(f"PASS checksums {len(recorded)} of {len(recorded)} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
