#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff.py   Hand-off folder and manifest for chip integration
# ---------------------------------------------------------------
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

# Corners of the parasitics and constraints, each with the name of sign-off's
# extraction
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]


# Files whose stage depends on the release, named by --stage
RELEASE_STAGED = ["xtc_quad.gds", "xtc_quad.lef", "xtc_quad.v", "xtc_top.gds", "xtc_top.v"]


def level_views(level, place, stages):
    """Destination, source in a level or sign-off folder, and the stage that wrote it."""
    views = [
        (f"{level}/{level}.gds",    f"{place}:6_final.gds",     stages[f"{level}.gds"]),
        (f"{level}/{level}.lef",    f"{place}:{level}.lef",     stages[f"{level}.lef"]),
    ]
    for corner, extraction in CORNERS:
        views.append((f"{level}/{level}_{corner}.lib", f"{place}:handoff/{level}_{corner}.lib",
                      f"view {corner}, flow/common/handoff_view.tcl on sign-off's {extraction} SPEF"))
    views += [
        (f"{level}/{level}.v",      f"{place}:6_final.v",       stages[f"{level}.v"]),
        (f"{level}/{level}_pg.v",   f"{place}:6_final_pg.v",    "netlist pg, flow/common/netlist_pg.tcl"),
    ]
    for corner, extraction in CORNERS:
        views.append((f"{level}/{level}_{corner}.spef", f"{place}_signoff:parasitics/{extraction}.spef",
                      f"extraction of sign-off run {{{place}_signoff}} at {extraction}"))
    for mode in ("func", "shift"):
        for corner, _ in CORNERS:
            views.append((f"{level}/{level}_{mode}_{corner}.sdc", f"{place}:6_final_{mode}_{corner}.sdc",
                          f"sdc {mode} {corner}, flow/common/handoff_sdc.tcl"))
    return views


def release_stages(pairs):
    """The --stage NAME=TEXT pairs, one for each file of RELEASE_STAGED."""
    stages = {"xtc_top.lef": "abstract, flow/top/abstract.tcl"}
    for pair in pairs:
        name, separator, text = pair.partition("=")
        if not separator or name not in RELEASE_STAGED or not text.strip():
            sys.exit(f"handoff: --stage {pair!r} does not name a file of {', '.join(RELEASE_STAGED)} with its stage")
        stages[name] = text.strip()
    missing = [name for name in RELEASE_STAGED if name not in stages]
    if missing:
        sys.exit(f"handoff: no stage given for {', '.join(missing)}")
    return stages


BUDGET_LINE = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+([\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff: no git commit found")
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def budgets(output):
    """The partition's port budgets as its constraints state them, by mode."""
    rows = []
    for mode in ("func", "shift"):
        path = f"constraints/xtc_quad_{mode}.sdc"
        found = 0
        for line in open(path):
            match = BUDGET_LINE.match(line.strip())
            if match:
                direction, bound, value, ports = match.groups()
                rows.append((mode, direction, bound, float(value), ports.strip("{}")))
                found += 1
        if not found:
            sys.exit(f"handoff: no port budget read from {path}")
    with open(output, "w") as target:
        target.write("# Port budgets of xtc_quad against the mean clk_vec arrival at its registers,\n")
        target.write("# as constraints/xtc_quad_func.sdc and xtc_quad_shift.sdc state them (ns).\n")
        target.write(f"# {'mode':<6} {'port':<7} {'bound':<5} {'ns':>7}  ports\n")
        for mode, direction, bound, value, ports in rows:
            target.write(f"  {mode:<6} {direction:<7} {bound:<5} {value:7.3f}  {ports}\n")


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder of both levels")
    parser.add_argument("--quad", required=True, help="folder of the partition's results")
    parser.add_argument("--top", required=True, help="folder of the top's results")
    parser.add_argument("--quad-signoff", required=True, help="sign-off run of the partition, whose parasitics are shipped")
    parser.add_argument("--top-signoff", required=True, help="sign-off run of the top, whose parasitics are shipped")
    parser.add_argument("--release", required=True, help="release whose folders are handed off")
    parser.add_argument("--stage", action="append", default=[], metavar="FILE=TEXT",
                        help="stage that wrote FILE in this release, for each of " + ", ".join(RELEASE_STAGED))
    parser.add_argument("--sram-view", action="append", default=[], metavar="CORNER=FILE",
                        help="SRAM view of CORNER (ss, tt, ff), shipped in sram/")
    parser.add_argument("--gds-epoch", required=True, help="time stamp of the GDS copies, seconds since 1970")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    stages = release_stages(arguments.stage)
    views = level_views("xtc_quad", "quad", stages) + level_views("xtc_top", "top", stages)

    # SRAM views, bounded at ss and ff
    sram_views = dict(pair.partition("=")[::2] for pair in arguments.sram_view)
    if sorted(sram_views) != ["ff", "ss", "tt"] or not all(sram_views.values()):
        sys.exit("handoff: --sram-view must name the ss, the tt and the ff view")
    for corner in ("ss", "tt", "ff"):
        path = sram_views[corner]
        kind = "typical" if corner == "tt" else "bounded"
        views.append((f"sram/{os.path.basename(path)}", f"sram:{path}",
                      f"{kind} SRAM view {corner}, scripts/sram_views.py"))

    folders = {"quad": arguments.quad, "top": arguments.top, "sram": "",
               "quad_signoff": arguments.quad_signoff, "top_signoff": arguments.top_signoff}
    missing = []
    for _, source, _ in views:
        place, path = source.split(":", 1)
        full = os.path.join(folders[place], path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            missing.append(full)
    if missing:
        sys.exit("handoff: missing or empty " + ", ".join(missing))

    shutil.rmtree(arguments.out, ignore_errors=True)
    entries = []
    for destination, source, stage in views:
        place, path = source.split(":", 1)
        full = os.path.join(folders[place], path)
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(full, target)
        entries.append((destination, stage.format(**folders)))

    # The copies of the streams get the fixed time, unless they carry it.
    stamped = []
    for destination, _ in entries:
        if destination.endswith(".gds"):
            command = [sys.executable, "flow/common/gds_time.py", "--epoch", arguments.gds_epoch,
                       os.path.join(arguments.out, destination)]
            run = subprocess.run(command, capture_output=True, text=True)
            counts = re.search(r": (\d+) time stamps .*, (\d+) changed$", run.stdout.strip())
            if run.returncode != 0 or not counts:
                sys.exit(f"handoff: {destination}: {(run.stderr or run.stdout).strip()}")
            stamped.append((destination, int(counts.group(1)), int(counts.group(2))))
    when = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(int(arguments.gds_epoch)))

    destination = "xtc_quad/xtc_quad_budgets.txt"
    budgets(os.path.join(arguments.out, destination))
    entries.append((destination, "scripts/handoff.py, from the partition's constraints"))

    # The top's views name the ports whose arcs pass through an SRAM.
    marked = {}
    for view in ("ss", "tt", "ff"):
        path = os.path.join(arguments.top, "handoff", f"xtc_top_{view}_sram_arcs.txt")
        if not os.path.isfile(path):
            sys.exit(f"handoff: missing {path}")
        marked[view] = [line.strip() for line in open(path) if line.strip()]

    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write("Manizales-XTC hand-off views\n\n")
        manifest.write(f"release   {arguments.release}\n")
        manifest.write(f"commit    {commit()}\n")
        manifest.write(f"gds time  {when} ({arguments.gds_epoch} s since 1970)\n\n")
        manifest.write(f"{'file':<32} {'sha256':<64}  stage\n")
        for destination, stage in entries:
            digest = sha256(os.path.join(arguments.out, destination))
            manifest.write(f"{destination:<32} {digest}  {stage}\n")
        manifest.write("\n")
        manifest.write("The kit characterises the SRAM at tt only. At ss and ff the SRAMs are timed\n")
        manifest.write("with the bounded views in sram/, which the top's views and SDCs of those\n")
        manifest.write("corners were written with and which a chip timer must read in place of the\n")
        manifest.write("kit's view. In the top's Liberty views the pins whose arcs pass through an\n")
        manifest.write("SRAM carry a comment. Such pins:\n")
        for view in ("ss", "tt", "ff"):
            names = ", ".join(marked[view]) if marked[view] else "none; every port arc starts or ends at a register"
            manifest.write(f"  xtc_top_{view}.lib  {names}\n")
        manifest.write("\nThe Liberty views of both levels were written on the SPEF files listed, one\n")
        manifest.write("corner a session, and the top's views on the partition's views of the same\n")
        manifest.write("corner. The top's layout was closed and signed off with partition views\n")
        manifest.write("written on the flow's own extraction, which are not shipped.\n")
        manifest.write(f"\nEvery BGNLIB and BGNSTR record of the GDS files carries the gds time above,\n")
        manifest.write("so two builds of one commit give the same checksums. Stamps set here:\n")
        for destination, stamps, changed in stamped:
            manifest.write(f"  {destination:<22} {changed} of {stamps}\n")
        manifest.write("\nThe SPEF files are the parasitics that each level was signed off with, the\n")
        manifest.write("extraction of its sign-off run at each corner, named in the list above.\n")
        manifest.write("\nThere is one SDC for each level, mode and corner. Each was written from the\n")
        manifest.write("level's final layout in a session of its own, with the Liberty views and the\n")
        manifest.write("SPEF of that corner and the clock tree built, so every port delay names the\n")
        manifest.write("reference register that sign-off chose at that corner. No file is sourced\n")
        manifest.write("and no variable is needed to read them. Read the SDC and SPEF of one corner\n")
        manifest.write("together.\n")
    print(f"handoff: {len(entries)} files in {arguments.out}")


if __name__ == "__main__":
    main()
