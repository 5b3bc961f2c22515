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

The picture shows the placed top of run r07 (commit dafa9e7): the four
mirrored partitions (green), the two 2 x 2 SRAM blocks (orange) and the top's
own cells in the 200 um crossbar bands and the spine. It is drawn by
`flow/top/picture.py` from the placed DEF. The die is 2,281.6 x 1,974.7 um.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless
stated. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, r06 |
| Latency | at most 9 cycles | 9 | testbench workload, r06 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | r06, f49a814 |
| Partition setup / hold slack | at least 0 | +0.800 / +0.135 ns | r06, f49a814 |
| Partition utilization | 54% | 52.6% | r06, f49a814 |
| Partition skew | at most 0.5 ns | 0.108 ns | r06, f49a814 |
| Partition static IR drop | 1.5% | 0.008% | r06, f49a814 |
| Top setup / hold slack, ss and ff (estimate) | at least 0 | +0.599 / +0.115 ns | r09, 1ef40a5 |
| Flat timing of both levels (estimate) | at least 0 | setup +0.657, hold +0.112 ns | r07, dafa9e7 |
| Insertion delay | at most 6.0 ns | 3.96 ns | r07, dafa9e7 |
| Skew across the block | at most 0.7 ns | 0.258 ns | r07, dafa9e7 |
| Tap arrivals | within 0.15 ns | 0.001 ns | r07, dafa9e7 |
| Hold buffers, partition / top | under 8% of cell area | 0.00% / 1.42% | r06, r07 |
| Plain channels | at most 30 um | 31.3 um at the die edge | r07, dafa9e7 (open) |
| Scan shift through every chain | 16 chains intact | 19 of 19 chain segments | r07, dafa9e7 |
| No control output unknown after reset | none | none of 158 | r07, dafa9e7 |
| Top static IR drop | 1.5% | 0.035% | r09, 1ef40a5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | r09, 1ef40a5 |

## Status

The partition is signed off (run r06). The top passes every check of the
sign-off command on its routed and assembled layout (run r09), and the
project's own checks pass except one: the empty strip between the outer
short edge of each partition and the die edge is 31.3 um, over the 30 um
limit for plain channels (run r08 tried a wider partition, which broke the
top's clock balance). The design is therefore not signed off as a whole.
signoff/pending lists every open item with its figure, and runs/ holds the
table of runs and their records.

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
project's own checks (`make own-checks`).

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
| doc/ | specification, interface and design review |
| runs/ | table of runs and their records |
