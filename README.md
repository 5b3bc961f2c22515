# Manizales-XTC

Manizales-XTC is the edge crosstalk compensator of a 16-channel tester pin
ASIC in sky130 (sky130hd cells). It sits between the pattern sequencer and
the pin timing verniers and, in every 12.5 ns vector period, takes one edge
event per channel and returns up to two corrected edges per channel. The
correction of each victim pin is looked up in a table indexed by the
weighted proximity of its eight package-ball neighbours. The block is built
in two levels: the hardened partition `xtc_quad`, which serves four channels
and is placed four times, and the top `xtc_top` with the crossbar, the AHB-Lite
configuration port and eight 1024 x 8 SRAMs.

![Routed top, release 2.0](doc/images/xtc_top_r2.png)

The picture shows the routed top of release 2.0 (run r31, the layout of
release run r32), drawn from its GDS by `flow/top/layout_picture.py` and
reduced to 600 pixels (run r31 gives the command): the four mirrored
partitions at the north and south edges, the two 2 x 2 SRAM blocks, the
crossbar bands between them and the spine in the middle. The die is
2,141.76 x 1,860.48 um.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.0 | 36cd5d4 | r20 | the design as specified, signed off at both levels |
| 1.1 | 19e1c9a | r22, r23 | release 1.0 with ECO 1 (the pair rule of the reorder stage), signed off at both levels |
| 2.0 | d309ff7 | r25 to r32 | release 1.1's function in a 10% smaller outline, laid out afresh at both levels |

Release 2.1 is release 2.0 with eight groups of spare cells in the partition
and sixteen in the top's crossbar bands, so that a later change of function
can be made in metal alone (specification, section 8.4). Its ports, pin
shapes and outlines are release 2.0's, its partition is extracted by OpenROAD
as sign-off extracts it, and the partition holds the spares at 54.36%
utilization (runs r33 and r34).

Release 2.0 has release 1.1's RTL, synthesized afresh, in a die of
3,984,702 um2, 10.07% under release 1.0's 4,431,050 um2 (specification,
section 8.3). The strips, spine, macro channels and crossbar bands were
narrowed from a derivation of what each carries, judged on eight layouts
at global route (runs r25 to r28), and the release 2.0 flow uses the kit's
via resistances and extracts the routed top as sign-off does (run r29).
Flat timing and the hand-off Liberty views of every release now read the
sign-off parasitics (run r24), and the hand-off builds release 2.0 by
default. A first release run of release 2.0 (r30, commit a923499) missed
two targets; the release 2.0 top of run r32 meets them with the north pins
at 0.69 um, a tighter clock-gate reach and tree skew bound, and repairs of
the routed top after the ECO (run r31).

## Targets and results

The table compares the specification's targets with the figures of release
2.0 from the release run r32: `make signoff`, `make handoff` and `make
handoff-timing` on a clean checkout of the release commit with an empty
build folder. Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless
stated. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, r32 |
| Latency | at most 9 cycles | 9 | testbench workload, r32 |
| Top die area | at most 3,988,000 um2 (10% under release 1.0's 4,431,050 um2) | 3,984,702 um2, 2,141.76 x 1,860.48 um | r32 |
| Near-square outline | aspect ratio at most 1.2 | 1.151 | own targets check, r32 |
| Partition sign-off (`xtc_quad_r2`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r32 |
| Top sign-off (`xtc_top_r2`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r32 |
| Partition setup / hold slack, all modes and corners | at least 0 | +0.734 / +0.115 ns | r32 |
| Top setup / hold slack, all modes and corners (estimate) | at least 0 | +0.343 / +0.092 ns | r32 |
| Flat timing of both levels at ss and ff on sign-off's parasitics (estimate) | at least 0 | setup +0.259, hold +0.092 ns | r32 |
| Partition utilization | 54% (53.5% to 54.5%) | 54.2% (965.54 x 304.64 um) | r32 |
| Plain channels | at most 30 um | 15.2 um, `u_quad1`'s east side to the die edge | r32 |
| Insertion delay | at most 6.0 ns | 4.099 ns | r32 |
| Skew within an instance | at most 0.5 ns | partitions 0.155 ns, top 0.458 ns | r32 |
| Skew across the block | at most 0.7 ns | 0.458 ns | r32 |
| Tap arrivals | within 0.15 ns | 0.006 ns | r32 |
| Hold buffers, partition / top | under 8% of cell area | 0.01% / 2.19% | r32 |
| Static IR drop, partition / top | 1.5% each | 0.007% / 0.033% | r32 |
| Scan shift through every chain | all chains intact | 19 of 19 chain segments | r32 |
| No control output unknown after reset | none | none of 158 | r32 |
| Mutants caught, partition / top | at least 85% (sign-off's bar) | 29 of 30 / 29 of 30 | r32 |
| Top power, workload (estimate) | none set | 91.5 mW | r32 |
| Hand-off timing against sign-off's timing of the hand-off views | within 5 ps | 0.1 ps at most | r32 |
| Releases 1.0 and 1.1 unchanged | GDS, LEF and netlists as in r22 | 8 of 8 checksums equal | r32 |
| Own checks, releases 1.0 / 1.1 / 2.0 | all pass | 7 of 7 / 7 of 7 / 7 of 7 | r32 |

## Status

Release 2.0 is commit d309ff7, of release run r32. In that run, on a clean
checkout with an empty build folder, all six sign-off configurations gave
SIGNOFF PASS: `xtc_quad`, `xtc_top` (release 1.0), `xtc_quad_eco1`,
`xtc_top_eco1` (release 1.1), `xtc_quad_r2` and `xtc_top_r2` (release 2.0).
Every own check of the three releases passed, release 1.1's hand-off,
rebuilt with the GDS time of its release commit, gave run r22's checksums
for all of its GDS, LEF and netlist files, and `make handoff` and `make
handoff-timing` passed on release 2.0.

Release 2.0's first release run (r30, commit a923499) was signed off at
both levels but missed two targets that the sign-off command does not
measure: a plain channel of 34.5 um and 0.502 ns of skew in the top's own
tree. Run r31 closed both. Its first layout that met them failed sign-off
on a held net's slew, six inputs without a port buffer and an antenna at an
SRAM pin, which the flow's routed checks had passed; the flow now repairs
these after the ECO, and OpenROAD's antenna check stands in for the layout
tool's (tools/README.rst).

Still open, outside the sign-off: one mutant survives at each level, and the
testbench notes give the reason why no test can catch it (specification,
section 12.1). No capture pattern set has been generated, so the stuck-at
coverage of the scan test is not known. The partition's flow extraction reads
11% more capacitance than sign-off's, so the flow's partition setup slack at
ss lies 0.24 ns under sign-off's, and the top's sign-off times the partitions
by those flow views (run r30). The typical corner is not compared between
the flow and sign-off. runs/ holds the table of runs and their
records.

Release 1.0's RTL is frozen at commit 3d01ee6, and release 1.1's change to it
is the patch in eco/, which releases 1.1 and 2.0 share. The testbench covers
100% of the lines and branches, and CI holds coverage and mutants.


## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off
command's lock, design, bench, coverage and mutant checks of releases 1.0
and 1.1, the lock and design checks of release 2.0, the partition's flow
through placement with its equivalence proof, floorplan and scan check and
early sign-off for releases 1.0 and 2.0, the early sign-off of both tops,
and ECO 1's patched sources, partition layout and equivalence proof. `.ci/run`
installs what it needs (pytest from Debian's `python3-pytest`) and calls it;
in run r32 it passed 23 of 23 steps in 17 minutes on four cores.

Each release is built from this checkout:

| Release | Layouts | Own checks | Hand-off |
|---|---|---|---|
| 1.0 | `make quad-final top-final` | `make own-checks` | `make handoff HANDOFF_RELEASE=1.0` |
| 1.1 | `make eco1-final` (ECO 1 on release 1.0's routed databases, `flow/eco1/`) | `make eco1-checks` | `make handoff HANDOFF_RELEASE=1.1` |
| 2.0 | `make r2-final` (release 1.0's stages in the outline of `flow/r2/`) | `make r2-checks` | `make handoff HANDOFF_RELEASE=2.0` |
| 2.1 | `make r21-final` (release 2.0 with the spare cells of `flow/r21/`) | `make r21-checks` | `make handoff` |

`make signoff` rebuilds all three releases to GDS, runs the sign-off command
on their six configurations, three releases side by side, and then the own
checks of each. `make handoff` collects release 2.0's views for chip
integration into `build/handoff/`, with a manifest (doc/integration.rst
describes them), and `make handoff-timing` times the top from that folder
alone against the sign-off command's timing of the same layout with the
hand-off views (`make handoff-timing-bad` for its broken inputs). `make
release-1.1-checksums` builds release 1.1's hand-off again with the GDS time
of its release commit and compares its GDS, LEF and netlists with the
checksums of run r22.

The project needs these tools on the path:

* `signoff`, the project's sign-off command, which every check of the
  design goes through
* OpenROAD and OpenSTA, KLayout, Yosys and Verilator
* the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | source patch of ECO 1 (releases 1.1 and 2.0) |
| tb/, model/, tests/ | testbench, list of open sign-off items, bit-exact reference model, model tests and vector files |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts, one per stage, and their make includes |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the three releases and locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and their records |
