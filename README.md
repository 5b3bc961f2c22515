# Manizales-XTC

Manizales-XTC is the edge crosstalk compensator of a 16-channel tester pin
ASIC in sky130 (sky130hd cells). It sits between the pattern sequencer and
the pin timing verniers and, in every vector period (12.5 ns in release
2.2, 10.0 ns in release 3.2), takes one edge event per channel and returns
up to two corrected edges per channel. The correction of each victim pin is
looked up in a table indexed by the weighted proximity of its eight
package-ball neighbours. The block is built in two levels: the hardened
partition `xtc_quad`, which serves four channels and is placed four times,
and the top `xtc_top` with the crossbar, the AHB-Lite configuration port and
eight 1024 x 8 SRAMs.

![Routed top, release 3.2](doc/images/xtc_top_r32.png)

The picture shows the routed top of release 3.2 (run r48), drawn from its
GDS by `flow/top/layout_picture.py` at 600 pixels: the four mirrored
partitions at the north and south edges, the two 2 x 2 SRAM blocks, the
crossbar bands between them and the spine in the middle. The die is
2,141.76 x 1,860.48 um.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.0 | 36cd5d4 | r20 | the design as specified, signed off at both levels |
| 1.1 | 19e1c9a | r22, r23 | release 1.0 with ECO 1 (the pair rule of the reorder stage), signed off at both levels |
| 2.0 | d309ff7 | r25 to r32 | release 1.1's function in a 10% smaller outline, laid out afresh at both levels; misses setup by 0.095 ns under the SRAM bound |
| 2.1 | 4cb8124 | r37, r39 | release 2.0 with spare cells at both levels, signed off at both levels; its first pool (0b40fb8, r33 to r36) is superseded |
| 2.2 | 2f23588 | r38, r39 | ECO 2 (a pair gap of 12 steps) in metal alone on release 2.1, signed off at both levels; the 80 MHz grade |
| 3.0 | b149515 | r40 to r45 | release 2.2's function at 100 MHz (a pair gap of 15 steps), laid out afresh at both levels with spare cells; misses hold by 0.051 ns under the SRAM bound |
| 3.1 | a3586b4 | r46 | release 3.0 with the SRAMs clocked two tree levels earlier; superseded, since its top's skew over every clock sink is 1.287 ns |
| 3.2 | a90e53a | r47, r48 | release 3.0 with delay cells at six SRAM inputs, an ECO of its routed top; the 100 MHz grade |

Release 3.2 is the 100 MHz grade and release 2.2 the 80 MHz grade. The kit
characterises the SRAM at tt only, and every release is signed off with SRAM
views bounded at ss and ff by the kit's cell ratios and by transistor-level
measurements of the macro's input side (specification, section 14). Under
that bound release 3.0 misses hold at the SRAM inputs by 0.051 ns at ff.
Release 3.2 puts a `dlygate4sd3_1` at each of the six SRAM inputs that lay
under a hold margin of 0.10 ns and keeps release 3.0's clock tree, so its
top's skew stays at 0.447 ns with the SRAM clock pins counted. Release 3.1
met hold by clocking the SRAMs earlier, which put its skew at 1.287 ns
against 0.5 ns. Its scripts (`flow/r31/`, `flow/sram_clock/`) and
configuration stay in the tree outside the build and CI, and run at commit
4697674. Release 2.0 misses setup by 0.095 ns under the bound and stays as
it was, since release 2.2, which passes, is the 80 MHz grade.

Release 3.0 is release 2.2's function with the pair gap
of 15 fine steps, which is release 2.2's 146.5 ps at the 10.0 ns vector
period, retimed without a new pipeline stage and laid out afresh in release
2.0's die. One of the four adder levels of the aggressor sum moved after the
table-address register, the configuration reads were rebuilt as registered
AND-OR trees, and the engine takes one more cycle to answer (specification,
section 13). Its spare pools are sized from the rates of ECO 1 and ECO 2,
and their inputs are tied so that every spare's pins stay reachable.

Release 2.1 is release 2.0 with spare cells at both levels, so that a later
change of function can be made in metal alone (specification, section
8.4). Release 2.2 makes ECO 2, the pair gap of 12 fine steps, on release
2.1's routed partition with 273 of its spares: only mcon, met1, via, met2,
via2 and met3 change (specification, section 12.7). Release 2.0 has release
1.1's RTL in a die of 3,984,702 um2, 10.07% under release 1.0's 4,431,050
um2 (specification, section 8.3).

## Targets and results

The table compares the specification's targets with the figures of
release 3.2 from the release run r48: `make signoff`, `make handoff` and
`make handoff-timing` on a clean checkout of the release commit with an
empty build folder. Slack is at the slow corner (ss, 1.60 V, 100 C) with 5%
OCV unless stated. Every SRAM figure at ss and ff rests on the bounded views
of specification section 14: the hold at the SRAM pins, the clock driver
and the loss of the old read word after the next rising edge on the
transistor-level input decks, and the read access at ss on the kit's view
times the cell ratio, which no measurement supports yet. The power and IR
drop rest on the SRAMs taken at 4 mW each and are estimates. Release 2.2's
figures are those of run r48 too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector clock, release 3.2 / release 2.2 | 10.0 ns (100 MHz) / 12.5 ns (80 MHz) | met at both levels with the SRAM bound / met, +0.008 ns of setup at ss with the bound | r48 |
| Throughput | 16 edges per cycle | 16.00 | testbench workload at 10.0 ns, r48 |
| Latency | at most 9 cycles | 9 | testbench workload at 10.0 ns, r48 |
| Pair gap of release 3.2 | slot 2v+1 at least 15 fine steps (146.5 ps) after a carried edge | directed pairs at the gap and t_C = 765 pass at both levels | bench of `xtc_quad_r3` and `xtc_top_r32`, r48 |
| Top die area | at most 3,988,000 um2 | 3,984,702 um2, 2,141.76 x 1,860.48 um, release 3.0's pins and outline (frozen check) | r48 |
| Partition sign-off (`xtc_quad_r3`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r48 |
| Top sign-off (`xtc_top_r32`) | SIGNOFF PASS | SIGNOFF PASS, 32 checks | r48 |
| Partition setup / hold slack, all modes and corners | at least 0 | +0.298 / +0.133 ns | r48 |
| Top setup / hold slack, all modes and corners, SRAM bound | at least 0 | +0.281 / +0.111 ns | r48 |
| SRAM read / read hold / input setup / input hold, flat, SRAM bound | at least 0 | +0.838 ns (ss) / +0.115 ns (ff) / +1.058 ns (ss) / +0.115 ns (ff) | r48 |
| Transition at the SRAMs' `addr0`, `addr1` and `wmask0` | at most 0.5 ns | 0.386 ns at ss (`u_table3.u_sram/addr0[9]`), release 2.2 0.360 ns | r47, sign-off's electrical check in r48 |
| Flat timing of both levels at ss and ff, SRAM bound | at least 0 | setup +0.282, hold +0.111 ns | r48 |
| Partition utilization, spare cells included | 54% (53.5% to 54.5%) | 54.4% (975.20 x 304.64 um) | r48 |
| Insertion delay | at most 6.0 ns | 4.056 ns | r48 |
| Skew within an instance, every clock sink with the SRAM clock pins | at most 0.5 ns | top 0.447 ns, partitions 0.133 ns; release 2.2 0.416 ns | r48 |
| Skew across the block, every clock sink with the SRAM clock pins | at most 0.7 ns | 0.447 ns; release 2.2 0.416 ns | r48 |
| Tap arrivals | within 0.15 ns | 0.059 ns | r48 |
| Hold buffers, partition / top | under 8% of cell area | 0.01% / 2.00% | r48 |
| Scan shift through every chain | all chains intact | 19 of 19 chain segments | r48 |
| No control output unknown after reset | none | none of 158 | r48 |
| Top power, workload, release 3.2 (estimate) | none set | 107.1 mW at 100 MHz | r48 |
| Hand-off timing against sign-off's timing of the hand-off views | within 5 ps | 10 of 10 figures within 0.1 ps | r48 |
| All thirteen sign-off configurations | SIGNOFF PASS, or OPEN with the pending rows of the SRAM bound | 11 PASS, OPEN for `xtc_top_r2` and `xtc_top_r3` under their pending rows | r48 |
| Releases 1.1, 2.0, 2.2 and 3.0 unchanged | GDS, LEF and netlists as in r22, r32, r39 and r45 | 8 of 8 checksums equal each | r48 |
| Own checks, releases 1.0 to 3.2 | all pass, or OPEN under a pending row | every check passed, OPEN for three flat timing sessions of releases 2.0 and 3.0 under pending rows; skew over every clock sink within 0.5 ns in every release | r48 |

## Status

Release 3.2 is commit a90e53a, of release run r48. In that run, on a clean
checkout with an empty build folder, eleven sign-off configurations gave
SIGNOFF PASS and `xtc_top_r2` and `xtc_top_r3` SIGNOFF OPEN under
`signoff/pending`, every own check of the seven releases passed or was
OPEN under a pending row, the hand-off of release 3.2 was timed within
0.1 ps of sign-off, and the hand-offs of releases 1.1, 2.0, 2.2 and 3.0 gave
their recorded checksums. Releases 3.2 and 2.2, the grades in use, pass
every check. `signoff/pending` lists the misses that the SRAM bound shows
in releases 2.0 and 3.0, which stay as they were.

Still open: the SRAM's read access at ss is not measured at its transistors,
because the whole-macro decks did not finish (`sram/README.rst`), so the
bound's late delays rest on the kit's view times the cell ratio. The SDCs
cannot hold the SRAMs' `addr0`, `addr1` and `wmask0` to 0.5 ns, because the
timer takes no transition limit on a single pin, so sign-off holds them
through the SRAM views (specification, section 14.3). Design review rows
48 to 50 wait for the next flow that lays out a level. In releases 1.0 to
2.2 one mutant survives at each level (specification, section 12.1), and no
capture pattern set has been generated, so the stuck-at coverage of the
scan test is not known. runs/ holds the table of runs and their records.

Release 1.0's RTL is frozen at commit 3d01ee6. The changes of releases 1.1,
2.2 and 3.0 to it are the patches in eco/, applied in that order to a copy.


## Building and testing

The test command is `make ci`. It covers the two grades in use, releases
2.2 and 3.2: the model tests, the SRAM views and their broken input, the
patched sources of both releases with the model tests of release 2.2, the
sign-off command's lock, design, bench, coverage and mutant checks of both
levels of both releases, run beside the layout steps, release 2.1's routed
partition with ECO 2's metal change and its equivalence proof, release
3.0's partition through placement with its equivalence proof, floorplan
and scan check and early sign-off, and the early sign-off of release 3.2's
top on its own constraints. `make ci-bad` runs the new steps of both
releases on broken inputs (a crossing bound written for a missing port, and
the correction's sign bit no longer inverted), each of which sign-off must
fail. The steps of releases 1.0 to 3.0 (the coverage and mutants of release
1.0, the partitions of releases 1.0, 1.1, 2.0 and 2.1 through placement or
layout with their proofs and checks, and the early sign-off of the tops of
releases 1.0, 2.0 and 3.0) run in the release run as `make ci-superseded`.
`.ci/run` installs what it needs (pytest from Debian's `python3-pytest`)
and calls it. At commit a90e53a it passed 19 of 19 steps in 10 minutes on
15 cores, and `make ci-superseded` passed 26 of 26 in 7 minutes in the
release run r48.

Each release is built from this checkout:

| Release | Layouts | Own checks | Hand-off |
|---|---|---|---|
| 1.0 | `make quad-final top-final` | `make own-checks` | `make handoff HANDOFF_RELEASE=1.0` |
| 1.1 | `make eco1-final` (ECO 1 on release 1.0's routed databases, `flow/eco1/`) | `make eco1-checks` | `make handoff HANDOFF_RELEASE=1.1` |
| 2.0 | `make r2-final` (release 1.0's stages in the outline of `flow/r2/`) | `make r2-checks` | `make handoff HANDOFF_RELEASE=2.0` |
| 2.1 | `make r21-final` (release 2.0 with the spare cells of `flow/r21/`) | `make r21-checks` | `make handoff HANDOFF_RELEASE=2.1` |
| 2.2 | `make eco2-final` (ECO 2 in metal on release 2.1's routed partition, `flow/eco2/`) | `make eco2-checks` | `make handoff HANDOFF_RELEASE=2.2` |
| 3.0 | `make r3-final` (`eco/r3.patch` laid out afresh by the scripts of `flow/r3/`) | `make r3-checks` | `make handoff HANDOFF_RELEASE=3.0` |
| 3.2 | `make r32-final` (the SRAM hold ECO of `flow/r32/` on release 3.0's routed top) | `make r32-checks` | `make handoff` |

Release 3.1 (`make r31-final` of `flow/r31/`) is built at commit 4697674.

`make sram-views` writes the SRAM views from the measurements in `sram/`,
bounded at ss and ff, with a typical copy, all three holding the SRAMs'
`addr0`, `addr1` and `wmask0` to 0.5 ns. `make sram-input-flops` runs the
input decks of the macro in minutes, and `make sram-measure` the
whole-macro decks, which take hours (`sram/README.rst`). `make signoff`
rebuilds releases 1.0 to 3.2 to GDS, runs the sign-off command on their
thirteen configurations, three partitions at a time with their tops, and
then the own checks of each. An own check that fails under a row
`own:CONFIG:CHECK` of `signoff/pending` is reported as OPEN. `make
sram-retime` times every release flat with the kit's SRAM view and with
the bounded views. `make handoff` collects release 3.2's views for chip
integration into `build/handoff/`, with a manifest (doc/integration.rst
describes them), and `make handoff-timing` times the top from that folder
alone against the sign-off command's timing of the same layout with the
hand-off views (`make handoff-timing-bad` for its broken inputs). `make
release-1.1-checksums`, `make release-2.0-checksums`, `make
release-2.2-checksums` and `make release-3.0-checksums` build those
releases' hand-offs again with the GDS time of their release commits and
compare their GDS, LEF and netlists with the checksums of runs r22, r32, r39
and r45. `make r3-pictures` draws release 3.0's layouts, and `make
r32-final` writes release 3.2's picture with its layout. `make correlation`
prints the flow's routed slacks against sign-off's.

The project needs these tools on the path:

* `signoff`, the project's sign-off command, which every check of the
  design goes through
* OpenROAD and OpenSTA, KLayout, Yosys, Verilator and ngspice
* the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | source patches of ECO 1 (releases 1.1 to 2.1), ECO 2 (release 2.2) and release 3.0 |
| sram/ | SPICE decks of the SRAM macro, their scripts, measurements and the figures of the bound |
| tb/, model/, tests/ | testbench, bit-exact reference model, model tests and vector files |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts, one per stage, and their make includes |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the releases and locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and their records |
