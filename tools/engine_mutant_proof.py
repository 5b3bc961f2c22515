#!/usr/bin/env python3
# ---------------------------------------------------------------
# engine_mutant_proof.py   Equivalence proof of the engine's surviving mutant
# ---------------------------------------------------------------
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "xtc_config_engine"
SOURCES = ["xtc_pkg.sv", "xtc_sync.sv", "xtc_config_engine.sv"]
SLOW_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SECONDS = 600

# The sign-off mutant inverts the hold input of op_partition, so the
# register toggles in every cycle without start. The control toggles it
# in every such cycle but the access cycle, which the fetch cycle shows,
# and must fail.
ANCHOR = "      op_wdata     <= request_wdata;\n    end\n"
VARIANTS = {
    "survivor": "    end else begin\n      op_partition <= !op_partition;\n    end\n",
    "control":  "    end else if (!access) begin\n      op_partition <= !op_partition;\n    end\n",
}

MITER = """\
read_slang {orig} --top {top}
hierarchy -top {top}
proc
flatten
rename {top} gold
design -stash gold

read_slang {mutant} --top {top}
hierarchy -top {top}
proc
flatten
rename {top} gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter

async2sync
techmap
setundef -undriven -zero
setundef -init -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit miter.aig
"""

JOB = """\
input_paths:
  - ['in/{golden}.v', 'in/{golden}.v.boxes']
  - ['in/{candidate}.v', 'in/{golden}.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: ['{lib}']
mode: reset
reset: {{rst_vec_n: 0}}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk_vec']
threads: 1
budget_wall_s: {seconds}
report_json: 'out/{name}.json'
"""


def run(command, log, folder):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SECONDS + 60)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def last_line(log, word):
    lines = [line[line.index(word):].strip() for line in open(log) if word in line]
    return lines[-1] if lines else f"no '{word}' line in {log}"


def mutate(folder, variant):
    path = os.path.join(folder, "xtc_config_engine.sv")
    text = open(path).read()
    if text.count(ANCHOR) != 1:
        sys.exit(f"engine_mutant_proof: operation register not found once in {path}")
    open(path, "w").write(text.replace(ANCHOR, ANCHOR[:ANCHOR.index("\n") + 1] + VARIANTS[variant]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", nargs="?", default="survivor", choices=sorted(VARIANTS))
    parser.add_argument("--keep", action="store_true", help="keep the work folder")
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        sys.exit("engine_mutant_proof: PDK_ROOT is not set")
    lib = os.path.join(os.environ["PDK_ROOT"], SLOW_LIB)

    # The equivalence tool refuses links and inputs in its own folder, so
    # the work folder is a real one outside the checkout.
    work = os.path.realpath(tempfile.mkdtemp(prefix="engine_mutant_", dir="/tmp"))
    os.environ["TMPDIR"] = "/tmp"
    for name in ("orig", "mutant", "in", "out"):
        os.makedirs(os.path.join(work, name))
    for name in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", name), os.path.join(work, "orig"))
        shutil.copy(os.path.join(ROOT, "rtl", name), os.path.join(work, "mutant"))
    mutate(os.path.join(work, "mutant"), arguments.variant)
    print(f"engine_mutant_proof: {arguments.variant} in {work}")
    results = []

    # Both readings in one miter, every input free in every cycle and
    # every register at 0 in the first
    files = {version: " ".join(f"{version}/{name}" for name in SOURCES) for version in ("orig", "mutant")}
    open(os.path.join(work, "miter.ys"), "w").write(
        MITER.format(top=TOP, orig=files["orig"], mutant=files["mutant"]))
    status = run(["yosys", "-q", "miter.ys"], os.path.join(work, "out", "miter.log"), work)
    if status != 0:
        results.append(("miter", False, f"yosys exit {status}"))
    else:
        log = os.path.join(work, "out", "pdr.log")
        run(["yosys-abc", "-c", "read_aiger miter.aig; strash; pdr"], log, work)
        proved = "Property proved" in open(log).read()
        results.append(("miter", proved, last_line(log, "Property proved" if proved else "asserted")))

    # Synthesis and references of both versions
    for version in ("orig", "mutant"):
        sources = [f"{version}/{name}" for name in SOURCES]
        status = run(["gatesyn", "--top", TOP, "--lib", lib, "--threads", "1", "--same-polarity",
                      "-o", f"in/{version}_net.v"] + sources,
                     os.path.join(work, "out", f"{version}_synth.log"), work)
        if status != 0:
            results.append((f"{version} synthesis", False, f"exit {status}"))
        status = run(["gatesyn", "ref", "--top", TOP, "-o", f"in/{version}_ref.v"] + sources,
                     os.path.join(work, "out", f"{version}_ref.log"), work)
        if status != 0:
            results.append((f"{version} reference", False, f"exit {status}"))

    # Each RTL against the other's netlist, from one cycle of vector reset
    for golden, candidate in (("orig_ref", "mutant_net"), ("mutant_ref", "orig_net")):
        name = f"{golden}_{candidate}"
        open(os.path.join(work, f"{name}.yaml"), "w").write(
            JOB.format(golden=golden, candidate=candidate, top=TOP, lib=lib, seconds=SECONDS, name=name))
        log = os.path.join(work, "out", f"{name}.log")
        status = run(["eqcheck", "--config", f"{name}.yaml"], log, work)
        results.append((name, status == 0, last_line(log, "Verdict:")))

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text[:200]}")
    passed = bool(results) and all(result[1] for result in results)
    print(f"{'PASS' if passed else 'FAIL'} engine-mutant-proof {arguments.variant}")
    if not arguments.keep and passed:
        shutil.rmtree(work)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
