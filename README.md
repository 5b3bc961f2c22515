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

![Placed top](doc/images/xtc_top.png)

The picture shows the placed top (run r20, commit 36cd5d4), which release
1.1 keeps unchanged: the four mirrored partitions (green), the two 2 x 2 SRAM
blocks (orange) and the top's own cells in the 200 um crossbar bands and the
spine. It is drawn by `flow/top/picture.py` from the placed DEF
(`make top-picture`). The die is 2,281.6 x 1,942.08 um.

## Releases

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | 36cd5d4 | r20 | the design as specified, signed off at both levels |
| 1.1 | 19e1c9a | r22, r23 | release 1.0 with ECO 1 and the hand-off corrections, signed off at both levels (the top in r23, at aa8377d) |

Release 1.1 changes one rule of the reorder stage: when both slots of a
channel are valid, slot 2v+1 leaves at least 8 fine steps (97.7 ps) after
slot 2v, as the pin timing verniers need (specification, section 2.7;
design review, row 14). The change was made as an ECO on the routed release
1.0 partition, which gained 206 cells and lost 148, with every other cell,
the clock tree and the scan chains left in place, and the top kept its
release 1.0 layout. The hand-off SDCs now stand alone, one for each mode and
corner, the hand-off SPEF files are the parasitics of the sign-off runs, and
the GDS files carry the commit's time, so that a rebuild gives the same
checksums.

![ECO 1 in the partition](doc/images/xtc_quad_eco1.png)

The picture shows the partition after ECO 1 (run r21), with the added cells
in red and the removed ones in green, drawn by `flow/eco1/picture.py`
(`make eco1-picture`).

## Targets and results

The table compares the specification's targets with the figures of release
1.1 from run r22: `make signoff`, `make handoff` and `make handoff-timing` on
a clean checkout of commit 19e1c9a, and for the top's verdict from run r23.
The flat timing, clock and hand-off timing figures come from run r24 (commit
fd087d7), which timed the same layouts on the parasitics of the sign-off runs.
Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless stated.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, r22, 19e1c9a |
| Latency | at most 9 cycles | 9 | testbench workload, r22, 19e1c9a |
| Pair gap (ECO 1) | slot 2v+1 at least 8 steps after slot 2v | every directed case and every cycle of every run | testbench, r22, 19e1c9a |
| Partition sign-off (`xtc_quad_eco1`) | SIGNOFF PASS | SIGNOFF PASS | r22, 19e1c9a |
| ECO cells added / moved | at most 400 / none | 206 / 0 | r22, 19e1c9a |
| Partition die area | as release 1.0, at most 300,000 um2 | 293,637 um2 | r22, 19e1c9a |
| Partition setup / hold slack | at least 0 | +0.708 / +0.093 ns | r22, 19e1c9a |
| Partition utilization | 54% (53.5% to 54.5%) | 53.9% | r22, 19e1c9a |
| Partition skew | at most 0.5 ns | 0.101 ns | r22, 19e1c9a |
| Partition static IR drop | 1.5% | 0.008% | r22, 19e1c9a |
| Top sign-off (`xtc_top_eco1`) | SIGNOFF PASS | SIGNOFF PASS | r23, aa8377d |
| Top layout unchanged from release 1.0 | byte for byte | equal | `make eco1-top-unchanged`, r22, 19e1c9a |
| Top die area | as release 1.0, at most 4,480,000 um2 | 4,431,050 um2 | r22, 19e1c9a |
| Top setup / hold slack, ss and ff (estimate) | at least 0 | +0.382 / +0.144 ns | r22, 19e1c9a |
| Flat timing of both levels, func and shift, ss and ff (estimate) | at least 0 | setup +0.460, hold +0.144 ns | r24, fd087d7 |
| Insertion delay | at most 6.0 ns | 4.239 ns | r24, fd087d7 |
| Skew within an instance | at most 0.5 ns | 0.424 ns | r24, fd087d7 |
| Skew across the block | at most 0.7 ns | 0.424 ns | r24, fd087d7 |
| Tap arrivals | within 0.15 ns | 0.023 ns | r24, fd087d7 |
| Hold buffers, partition / top | under 8% of cell area | 0.03% / 1.59% | r22, 19e1c9a |
| Plain channels | at most 30 um | 12.0 um at the die edge | r22, 19e1c9a |
| Scan shift through every chain | 16 chains intact | 19 of 19 chain segments | r22, 19e1c9a |
| No control output unknown after reset | none | none of 158 | r22, 19e1c9a |
| Top static IR drop | 1.5% | 0.033% | r22, 19e1c9a |
| Top power, workload (estimate) | none set | 91.8 mW | r22, 19e1c9a |
| Mutants caught, partition / top | at least 85% (sign-off's bar) | 29 of 30 / 29 of 30 | r22, 19e1c9a |
| Hand-off timing against sign-off's timing of the hand-off views | within 5 ps | 0.3 ps at most | r24, fd087d7 |
| Own checks, release 1.0 / release 1.1 | all pass | 7 of 7 / 7 of 7 | r24, fd087d7 |

## Status

Release 1.1 is commit 19e1c9a, and its layouts are signed off at both
levels. In run r22, `xtc_quad`, `xtc_top` and `xtc_quad_eco1` gave SIGNOFF
PASS. The top of release 1.1 gave SIGNOFF PASS in run r23 (commit aa8377d),
with 31 checks passed. Its configuration reads release 1.0's DEF, which the ECO leaves
byte for byte unchanged, with the GDS that merges the patched partition's
(`make eco1-top-unchanged` compares the two DEFs). Every own check of both
releases passed in run r22, and so did the equivalence proof of the ECO
netlist against the patched RTL.

Still open, outside the sign-off: one mutant survives at each level, and
the testbench notes give the reason why no test can catch it
(specification, section 12.1). No capture pattern set has been generated,
so the stuck-at coverage of the scan test is not known. The top's sign-off
times the partitions by their Liberty views of the flow's own extraction,
which lacks the kit's via cut resistances, and its setup slack at func ss
lies 0.08 ns under the flat figure. The flat timing and the hand-off views
of both levels read the sign-off parasitics (run r24), and the hand-off
views are 0.02 ns optimistic against flat timing at func ss, for a reason
not yet analysed (doc/integration.rst, section 2.2). runs/ holds the table
of runs and their records.

Release 1.0's RTL is frozen at commit 3d01ee6, and release 1.1's change to it
is the patch in eco/. The testbench covers 100% of the lines and branches of
both, and CI holds coverage and mutants for both.

## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off
command's lock, design, bench, coverage and mutant checks of both releases,
the partition's flow through placement with its equivalence proof, the
floorplan and scan check, the early sign-off of both levels, and ECO 1's
patched sources, partition layout and equivalence proof.

Each release is built from this checkout. `make quad-final top-final`
builds the layouts of release 1.0, and `make eco1-final` those of release
1.1, which start from release 1.0's routed databases (`flow/eco1/`, with the
source patch in `eco/`). `make signoff` rebuilds both releases to GDS, runs
the sign-off command on all four configurations (`xtc_quad`, `xtc_top`,
`xtc_quad_eco1`, `xtc_top_eco1`), and then the project's own checks of both
(`make own-checks`, `make eco1-checks`). `make handoff` then collects the
views of release 1.1 for chip integration into `build/handoff/`, with a
manifest (doc/integration.rst describes them), and `make handoff-timing`
times the top from that folder alone against the sign-off command's timing
of the same layout with the hand-off views
(`make handoff-timing-bad` for its broken inputs). Release 1.0's hand-off is
`make handoff HANDOFF_RELEASE=1.0`.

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
| eco/ | source patch of ECO 1 (release 1.1) |
| tb/, model/, tests/ | testbench, list of open sign-off items, bit-exact reference model, model tests and vector files |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts, one per stage, and their make includes |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both releases and locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and their records |
