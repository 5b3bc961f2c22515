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

![Routed top, release 2.2](doc/images/xtc_top_r22.png)

The picture shows the routed top of release 2.2 (runs r38 and r39), drawn from its
GDS by `flow/top/layout_picture.py` and reduced to 600 pixels (run r31
gives the command): the four mirrored partitions at the north and south
edges, the two 2 x 2 SRAM blocks, the crossbar bands between them and the
spine in the middle. The die is 2,141.76 x 1,860.48 um.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.0 | 36cd5d4 | r20 | the design as specified, signed off at both levels |
| 1.1 | 19e1c9a | r22, r23 | release 1.0 with ECO 1 (the pair rule of the reorder stage), signed off at both levels |
| 2.0 | d309ff7 | r25 to r32 | release 1.1's function in a 10% smaller outline, laid out afresh at both levels |
| 2.1 | 4cb8124 | r37, r39 | release 2.0 with spare cells at both levels, signed off at both levels; its first pool (0b40fb8, r33 to r36) is superseded |
| 2.2 | 2f23588 | r38, r39 | ECO 2 (a pair gap of 12 steps) in metal alone on release 2.1, signed off at both levels |

Release 2.1 is release 2.0 with spare cells at both levels, so that a later
change of function can be made in metal alone (specification, section
8.4): in the partition a stage group sized for one channel of ECO 2 at each
channel's reorder stage and four small grid groups, in the top sixteen
groups in the crossbar bands. Its ports, pin shapes and outlines are
release 2.0's, and the partition holds the spares at 54.24% utilization.
Release 2.2 makes ECO 2, the pair gap of 12 fine steps, on release 2.1's
routed partition with 273 of its spares: only mcon, met1, via, met2, via2
and met3 change, no cell moves and no other net's wiring changes, and the
top's layout is release 2.1's (specification, section 12.7).

Release 2.0 has release 1.1's RTL, synthesized afresh, in a die of
3,984,702 um2, 10.07% under release 1.0's 4,431,050 um2 (specification,
section 8.3). From release 2.1 on, the flow extracts the partition as
sign-off does and reads the parasitics before the constraints, and its
routed slacks lie within 2 ps of sign-off's at ss, tt and ff (run r34).

## Targets and results

The table compares the specification's targets with the figures of release
2.2 from the release run r39: `make signoff`, `make handoff` and `make
handoff-timing` on a clean checkout of the release commit with an empty
build folder. Slack is at the slow corner (ss, 1.60
V, 100 C) with 5% OCV unless stated. Figures that rest on the SRAMs'
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, r39 |
| Latency | at most 9 cycles | 9 | testbench workload, r39 |
| Pair gap of release 2.2 | slot 2v+1 at least 12 fine steps after a carried edge | directed pairs at t_C-1 to t_C+13 and t_C = 765 pass at both levels | bench of `xtc_quad_eco2` and `xtc_top_eco2`, r39 |
| Top die area | at most 3,988,000 um2 (10% under release 1.0's 4,431,050 um2) | 3,984,702 um2, 2,141.76 x 1,860.48 um | r39 |
| Near-square outline | aspect ratio at most 1.2 | 1.151 | own targets check, r39 |
| Metal-only change | no cell added, removed, moved or resized; met4, via3 and base layers unchanged | frozen check passed; layer comparison: mcon, met1, via, met2, via2, met3 changed | r39 |
| Partition sign-off (`xtc_quad_eco2`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r39 |
| Top sign-off (`xtc_top_eco2`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r39 |
| Partition setup / hold slack, all modes and corners | at least 0 | +0.417 / +0.135 ns | r39 |
| Top setup / hold slack, all modes and corners (estimate) | at least 0 | +0.297 / +0.089 ns | r39 |
| Flat timing of both levels at ss and ff on sign-off's parasitics (estimate) | at least 0 | setup +0.297, hold +0.089 ns | r39 |
| Partition utilization, spare cells included | 54% (53.5% to 54.5%) | 54.24% (965.54 x 304.64 um) | r39 |
| Spare cells within reach | every register within the stated reach of each type | 424 in the partition within 180 um, 672 in the top within 160 um | r39 |
| Plain channels | at most 30 um | 15.2 um, `u_quad1`'s east side to the die edge | r39 |
| Insertion delay | at most 6.0 ns | 4.138 ns | r39 |
| Skew within an instance | at most 0.5 ns | partitions 0.096 ns, top 0.416 ns | r39 |
| Skew across the block | at most 0.7 ns | 0.416 ns | r39 |
| Tap arrivals | within 0.15 ns | 0.036 ns | r39 |
| Hold buffers, partition / top | under 8% of cell area | 0.01% / 2.30% | r39 |
| Scan shift through every chain | all chains intact | 19 of 19 chain segments | r39 |
| No control output unknown after reset | none | none of 158 | r39 |
| Top power, workload (estimate) | none set | 91.1 mW | r39 |
| Hand-off timing against sign-off's timing of the hand-off views | within 5 ps | 0.0 ps at most | r39 |
| Flow against sign-off, releases 2.1 and 2.2 | within 10 ps | within 1 ps at both levels, ss, tt and ff | r39 |
| All ten sign-off configurations | SIGNOFF PASS | 10 of 10 | r39 |
| Releases 1.1 and 2.0 unchanged | GDS, LEF and netlists as in r22 and r32 | 8 of 8 and 8 of 8 checksums equal | r39 |
| Own checks, releases 1.0 / 1.1 / 2.0 / 2.1 / 2.2 | all pass | 7 of 7 each | r39 |
| Mutants caught, patched partition / top of release 2.2 | at least 85% (sign-off's bar) | passed; the survivors lie outside the reorder stage, in `xtc_quad_correct` and `xtc_config_engine` | r39 |

## Status

Release 2.1 is commit 4cb8124 and release 2.2 commit 2f23588, of release
run r39. In that run, on a clean checkout of release 2.2 with an empty build
folder, all ten sign-off configurations of releases 1.0 to 2.2 gave SIGNOFF
PASS, every own check of the five releases passed, the hand-off of release
2.2 was built and timed within 0.0 ps of sign-off, and the hand-offs of
releases 1.1 and 2.0 gave their recorded checksums. Release 2.1's first
pool (commit 0b40fb8, release run r36) could not carry ECO 2 in metal alone
(run r35); the revised pool (run r37) does (run r38). No item of the
sign-off is open, so the repository has no `signoff/pending`. CI passed 34
of 34 steps in 17 minutes on four cores at commit 2f23588 (run r39).

Still open, outside the sign-off: one mutant survives at each level, and the
testbench notes give the reason why no test can catch it (specification,
section 12.1). No capture pattern set has been generated, so the stuck-at
coverage of the scan test is not known. runs/ holds the table of runs and
their records.

Release 1.0's RTL is frozen at commit 3d01ee6. The changes of releases 1.1
and 2.2 to it are the patches in eco/, applied in that order to a copy. The
testbench covers 100% of the lines and branches, and CI holds coverage and
mutants.


## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off
command's lock, design, bench, coverage and mutant checks of release 1.0,
the lock, design and bench checks of release 1.1, the lock and design
checks of releases 2.0 and 2.1, the benches of ECO 2 at both levels with
the gap of 12, the partition's flow through placement with its equivalence
proof, floorplan and scan check and early sign-off for releases 1.0 and
2.0, the early sign-off of the tops, release 2.1's partition placement and
floorplan check, ECO 1's patched sources, partition layout and equivalence
proof, and release 2.1's routed partition with ECO 2's metal change and
its equivalence proof. The coverage and mutants of release 1.1's top moved
from CI to the release run's sign-off to make room for ECO 2's layout.
`.ci/run` installs what it needs (pytest from Debian's `python3-pytest`)
and calls it.

Each release is built from this checkout:

| Release | Layouts | Own checks | Hand-off |
|---|---|---|---|
| 1.0 | `make quad-final top-final` | `make own-checks` | `make handoff HANDOFF_RELEASE=1.0` |
| 1.1 | `make eco1-final` (ECO 1 on release 1.0's routed databases, `flow/eco1/`) | `make eco1-checks` | `make handoff HANDOFF_RELEASE=1.1` |
| 2.0 | `make r2-final` (release 1.0's stages in the outline of `flow/r2/`) | `make r2-checks` | `make handoff HANDOFF_RELEASE=2.0` |
| 2.1 | `make r21-final` (release 2.0 with the spare cells of `flow/r21/`) | `make r21-checks` | `make handoff HANDOFF_RELEASE=2.1` |
| 2.2 | `make eco2-final` (ECO 2 in metal on release 2.1's routed partition, `flow/eco2/`) | `make eco2-checks` | `make handoff` |

`make signoff` rebuilds releases 1.0 to 2.2 to GDS, runs the sign-off
command on their ten configurations, three releases at a time, and then
the own checks of each. `make handoff` collects release 2.2's views for
chip integration into `build/handoff/`, with a manifest (doc/integration.rst
describes them), and `make handoff-timing` times the top from that folder
alone against the sign-off command's timing of the same layout with the
hand-off views (`make handoff-timing-bad` for its broken inputs). `make
release-1.1-checksums` and `make release-2.0-checksums` build those
releases' hand-offs again with the GDS time of their release commits and
compare their GDS, LEF and netlists with the checksums of runs r22 and r32.
`make correlation` prints the flow's routed slacks against sign-off's.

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
| eco/ | source patches of ECO 1 (releases 1.1 to 2.1) and ECO 2 (release 2.2) |
| tb/, model/, tests/ | testbench, bit-exact reference model, model tests and vector files |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts, one per stage, and their make includes |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the releases and locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and their records |
