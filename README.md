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

The picture shows the placed top of release 1.0 (run r20, commit 36cd5d4):
the four mirrored partitions (green), the two 2 x 2 SRAM blocks (orange) and
the top's own cells in the 200 um crossbar bands and the spine. It is drawn
by `flow/top/picture.py` from the placed DEF (`make top-picture`). The die
is 2,281.6 x 1,942.08 um.

## Targets and results

The table compares the specification's targets with the figures of release
1.0, all from run r20: `make signoff` and `make handoff` on a clean
checkout of commit 36cd5d4. Slack is at the slow corner (ss, 1.60 V,
100 C) with 5% OCV unless stated. Figures that rest on the SRAMs'
typical-only view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, r20, 36cd5d4 |
| Latency | at most 9 cycles | 9 | testbench workload, r20, 36cd5d4 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | r20, 36cd5d4 |
| Partition die area | at most 300,000 um2 | 293,637 um2 | r20, 36cd5d4 |
| Partition setup / hold slack | at least 0 | +0.708 / +0.093 ns | r20, 36cd5d4 |
| Partition utilization | 54% (53.5% to 54.5%) | 53.8% | r20, 36cd5d4 |
| Partition skew | at most 0.5 ns | 0.100 ns | r20, 36cd5d4 |
| Partition static IR drop | 1.5% | 0.008% | r20, 36cd5d4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | r20, 36cd5d4 |
| Top die area | at most 4,480,000 um2 | 4,431,050 um2 | r20, 36cd5d4 |
| Top setup / hold slack, ss and ff (estimate) | at least 0 | +0.382 / +0.144 ns | r20, 36cd5d4 |
| Flat timing of both levels, func and shift, ss and ff (estimate) | at least 0 | setup +0.431, hold +0.153 ns | r20, 36cd5d4 |
| Insertion delay | at most 6.0 ns | 4.111 ns | r20, 36cd5d4 |
| Skew within an instance | at most 0.5 ns | 0.381 ns | r20, 36cd5d4 |
| Skew across the block | at most 0.7 ns | 0.381 ns | r20, 36cd5d4 |
| Tap arrivals | within 0.15 ns | 0.010 ns | r20, 36cd5d4 |
| Hold buffers, partition / top | under 8% of cell area | 0.03% / 1.59% | r20, 36cd5d4 |
| Plain channels | at most 30 um | 12.0 um at the die edge | r20, 36cd5d4 |
| Scan shift through every chain | 16 chains intact | 19 of 19 chain segments | r20, 36cd5d4 |
| No control output unknown after reset | none | none of 158 | r20, 36cd5d4 |
| Top static IR drop | 1.5% | 0.033% | r20, 36cd5d4 |
| Top power, workload (estimate) | none set | 91.8 mW | r20, 36cd5d4 |
| Mutants caught, partition / top | at least 85% (sign-off's bar) | 29 of 30 / 29 of 30 | r20, 36cd5d4 |
| Own checks | all pass | 7 of 7 | r20, 36cd5d4 |

## Status

Release 1.0 is commit 36cd5d4. The design is signed off: in run r20 both
levels gave SIGNOFF PASS with their outline goals met, and every own check
passed (flat timing of both levels in both modes at ss and ff, the targets
outside sign-off, the scan shift through every chain and the four-state
reset simulation). `make handoff` built the views for chip integration,
which doc/integration.rst describes. signoff/pending is empty.

Still open, outside the sign-off: one mutant survives at each level, and
the testbench notes give the reason why no test can catch it
(specification, section 12.1). No capture pattern set has been generated,
so the stuck-at coverage of the scan test is not known. runs/ holds the
table of runs and their records, and `runs/r20_reports.rst` the excerpts of
the release's flat timing and clock reports.

The RTL is frozen at commit 3d01ee6. The testbench covers 100% of its lines
and branches, and CI holds coverage and mutants from then on. A later change
to rtl/ names, in its commit, the report, review finding or failing test
that calls for it.

## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off
command's lock, design, bench, coverage and mutant checks, the partition's
flow through placement with its equivalence proof, the floorplan and scan
check, and the early sign-off of both levels. `make signoff` rebuilds every
level to GDS and runs the sign-off command on both levels, then the
project's own checks (`make own-checks`). `make handoff` then collects the
views of both levels for chip integration into `build/handoff/`, with the
SPEF of both levels' sign-off runs, an SDC for each mode and corner and a
manifest (doc/integration.rst describes them). `make handoff-timing` times
the top from that folder alone against its sign-off figures
(`make handoff-timing-bad` for its broken inputs).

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
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/, tests/ | testbench, bit-exact reference model, model tests and vector files |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts, one per stage, and their make includes |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and their records |
