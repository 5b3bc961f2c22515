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

The picture shows the top as placed in run r04 (commit 6a39585): the four
mirrored partitions (green), the two 2 x 2 SRAM blocks (orange) and the top's
own cells in the crossbar bands and the spine. It is drawn by
`flow/top/picture.py` from the placed DEF.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless
stated. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 edges per cycle | 16.00 | testbench workload, 3d01ee6 |
| Latency | at most 9 cycles | 9 | testbench workload, 3d01ee6 |
| Partition setup slack, func | at least 0 | +0.705 ns | r05 partition rebuild, bd1a815 |
| Partition hold slack, both corners | at least 0 | +0.140 ns | r03, 34e2dc5 |
| Partition utilization | 54% | 52.6% | r05, bd1a815 |
| Partition hold buffers | under 8% of cell area | 0.00% | r05, bd1a815 |
| Partition skew | at most 0.5 ns | 0.114 ns | r03, 34e2dc5 |
| Partition insertion | at most 6.0 ns | 1.66 ns | r03, 34e2dc5 |
| Partition static IR drop | 1.5% | passes sign-off | r03, 34e2dc5 |
| Top placed setup slack (estimate) | within 5% of the period | -0.044 ns | r04, 6a39585 |
| Top skew, tap arrivals, flat timing | 0.7 ns, 0.15 ns, met | not yet measured | open |
| Top routing, DRC, LVS, IR drop | clean, 1.5% | not yet run | open |

## Status

The design is not signed off. The partition passes every sign-off check
except the mutants, whose bar the testbench does not reach yet, and the run
record. The top is placed on its designed floorplan, and its clock tree,
routing and sign-off are open. signoff/pending lists every open item with
its figure, and runs/ holds the table of runs and their records.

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
