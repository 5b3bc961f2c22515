==================
Manizales-XTC Runs
==================

Each row below is one run of the flow that decided something. Slack is at
the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.35 ns setup
uncertainty. Placed figures use estimated parasitics and ideal clocks, and
routed figures use extracted parasitics. Figures that rest on the SRAMs'
typical-only view are estimates. Hold is the worst hold slack over both
corners. Area is standard-cell area without taps or fill.

=====  ==========  ==========================  ============  =========  =========  ========  ========  =====  ============
Run    Commit      Level and stage             Cells         WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Area (um2)
=====  ==========  ==========================  ============  =========  =========  ========  ========  =====  ============
r01    ab51ebc     xtc_quad trial synthesis    10,586        +0.81      0          n/a       n/a       n/a    120,805
r02    5e0e76b     xtc_quad placement          11,441        +1.342     0          +0.008    n/a       n/a    147,857
r03    34e2dc5     xtc_quad routed             11,547        +1.076     0          +0.140    0         0      146,569
r04    6a39585     xtc_top placement           25,892        -0.044     -0.065     -0.25     n/a       n/a    207,440
r05    bd1a815     xtc_quad routed             11,634        +0.705     0          +0.291    0         0      147,907
r06    f49a814     xtc_quad sign-off           11,634        +0.800     0          +0.135    0         0      147,907
r07    dafa9e7     xtc_top routed              27,298        +0.599     0          +0.115    0         0      245,178
r08    none        xtc_top, wider xtc_quad     27,808        +0.170     0          -0.165    0         n/a    244,683
r09    1ef40a5     xtc_top sign-off            27,298        +0.599     0          +0.115    0         0      245,178
r10    none        xtc_quad, growth 1.272      11,658        +0.651     0          +0.156    0         0      146,242
r11    5ea1b3f     xtc_quad at 54%             11,562        +0.551     0          +0.104    0         0      145,658
r12    5ea1b3f     xtc_top, reshaped           27,178        +0.380     0          +0.071    0         0      238,705
r13    5ea1b3f     xtc_top, r08 outline        27,808        +0.170     0          -0.165    0         0      244,683
r14    c170ca3     xtc_top, two-sided balance  27,438        +0.538     0          +0.052    0         0      240,170
r15    5ea1b3f     xtc_quad sign-off           11,562        +0.708     0          +0.093    0         0      145,658
r16    302e0b3     xtc_top, ECO after route    27,409        +0.599     0          +0.150    0         0      245,628
r17    bbe2c26     xtc_quad sign-off           11,562        +0.708     0          +0.093    0         0      145,658
r17    bbe2c26     xtc_top sign-off            27,520        +0.382     0          +0.144    0         0      239,781
r18    88551ea     xtc_quad, clean checkout    11,562        +0.708     0          +0.093    0         0      145,658
r18    88551ea     xtc_top, clean checkout     27,520        +0.382     0          +0.144    0         0      239,781
r19    9d55b82     xtc_quad, clean checkout    11,562        +0.708     0          +0.093    0         0      145,658
r19    9d55b82     xtc_top, clean checkout     27,520        +0.382     0          +0.144    0         0      239,781
r20    36cd5d4     xtc_quad, release 1.0       11,562        +0.708     0          +0.093    0         0      145,658
r20    36cd5d4     xtc_top, release 1.0        27,520        +0.382     0          +0.144    0         0      239,781
r21    068ffde     xtc_quad, ECO 1             11,620        +0.708     0          +0.093    0         0      145,959
r21    068ffde     xtc_top, ECO 1              27,520        +0.382     0          +0.144    0         0      239,781
r22    19e1c9a     xtc_quad, release 1.1       11,620        +0.708     0          +0.093    0         0      145,959
r22    19e1c9a     xtc_top, release 1.1        27,520        +0.382     0          +0.144    0         0      239,781
r23    aa8377d     xtc_quad, release 1.1       11,620        +0.708     0          +0.093    0         0      145,959
r23    aa8377d     xtc_top, release 1.1        27,520        +0.382     0          +0.144    0         0      239,781
r24    fd087d7     flat, release 1.0           27,520        +0.461     0          +0.144    n/a       n/a    239,781
r24    fd087d7     flat, release 1.1           27,520        +0.460     0          +0.144    n/a       n/a    239,781
r25    none        xtc_top T1, global route    25,080        -          -          -         2,334     n/a    220,635
r25    none        xtc_top T1b, global route   -             -          -          -         1,119     n/a    -
r25    none        xtc_top T2, global route    -             -          -          -         243       n/a    -
r26    none        xtc_top T3, global route    25,099        +0.79      0          +0.03     21        n/a    219,712
r27    none        xtc_top T4, H-tree          25,199        +0.22      0          +0.34     n/a       n/a    219,746
r28    none        xtc_top T5, global route    -             -          -          -         114       n/a    -
r28    none        xtc_top T6, global route    -             -          -          -         3,683     n/a    -
r28    none        xtc_top T7, global route    -             -          -          -         228       n/a    -
r28    cd45944     xtc_quad, release 2.0       12,029        +0.496     0          +0.143    0         0      147,316
r28    cd45944     xtc_top T8, release 2.0     28,748        +0.024     0          +0.172    0         0      250,697
r29    cd45944     xtc_top_r2 sign-off         28,748        -0.060     -0.060     +0.156    0         0      250,700
r29    3f470be     xtc_top_r2 sign-off         -             -0.144     -0.144     -         0         0      -
r29    c37fa85     xtc_top_r2 sign-off         28,985        +0.038     0          +0.090    0         0      251,285
r30    a923499     xtc_quad_r2, release 2.0    12,029        +0.734     0          +0.115    0         0      147,316
r30    a923499     xtc_top_r2, release 2.0     28,985        +0.038     0          +0.090    0         0      251,285
r31    none        xtc_top T14, routed         28,100        +0.321     0          +0.175    0         0      246,086
r31    none        xtc_top T15, routed         27,253        +0.340     0          +0.093    0         0      245,269
r31    fd0bd16     xtc_top_r2 T16 sign-off     27,288        +0.343     0          +0.092    0         0      245,447
r32    d309ff7     xtc_quad_r2, release 2.0    12,029        +0.734     0          +0.115    0         0      147,316
r32    d309ff7     xtc_top_r2, release 2.0     27,288        +0.343     0          +0.092    0         0      245,447
r33    none        xtc_quad_r21 T1, routed     11,988        +0.569     0          +0.146    0         0      149,008
r33    none        xtc_quad_r21 T2, routed     12,543        +0.493     0          +0.139    0         0      151,079
r33    none        xtc_quad_r21 T3, routed     11,974        +0.455     0          +0.132    0         0      148,246
r33    none        xtc_quad_r21 T4, routed     12,164        +0.659     0          +0.144    0         0      148,685
r33    none        xtc_quad_r21 T5, routed     12,132        +0.649     0          +0.144    0         0      148,912
r33    none        xtc_quad_r21 T6, routed     12,123        +0.563     0          +0.142    0         0      148,100
r33    none        xtc_quad_r21 T7, routed     -             +0.627     0          +0.150    0         0      147,619
r34    none        xtc_quad_r21 sign-off       11,998        +0.455     0          +0.100    0         0      147,672
r34    none        xtc_top_r21 sign-off        29,305        +0.308     0          +0.075    0         0      252,236
r35    none        xtc_quad ECO 2, try 6       -             -7.024     -201.2     +0.096    0         0      -
r36    0b40fb8     xtc_quad_r21, release 2.1   11,998        +0.455     0          +0.100    0         0      147,672
r36    0b40fb8     xtc_top_r21, release 2.1    29,305        +0.308     0          +0.075    0         0      252,236
r37    none        xtc_quad_r21 S9 sign-off    12,034        +0.418     0          +0.136    0         0      147,328
r37    none        xtc_top_r21 sign-off        29,326        +0.297     0          +0.089    0         0      251,339
r38    none        xtc_quad_eco2 sign-off      12,034        +0.417     0          +0.135    0         0      147,328
r38    none        xtc_top_eco2 sign-off       29,326        +0.297     0          +0.089    0         0      251,339
r39    2f23588     xtc_quad_r21, release 2.1   12,034        +0.418     0          +0.136    0         0      147,328
r39    2f23588     xtc_top_r21, release 2.1    29,326        +0.297     0          +0.089    0         0      251,339
r39    2f23588     xtc_quad_eco2, release 2.2  12,034        +0.417     0          +0.135    0         0      147,328
r39    2f23588     xtc_top_eco2, release 2.2   29,326        +0.297     0          +0.089    0         0      251,339
r40    none        xtc_quad T1, placed         12,844        +0.039     -          n/a       n/a       n/a    148,009
r40    none        xtc_quad T2, placed         12,796        +0.044     -          n/a       n/a       n/a    147,643
r40    none        xtc_quad T3, placed         12,610        -0.940     -30.103    n/a       n/a       n/a    145,615
r40    none        xtc_quad T4, placed         13,079        -0.936     -          n/a       n/a       n/a    147,526
r40    none        xtc_quad T5, placed         13,052        -0.732     -          n/a       n/a       n/a    148,778
r40    none        xtc_quad T6, placed         12,700        -0.665     -          n/a       n/a       n/a    146,338
r40    none        xtc_quad T7 and T8, placed  12,612        +0.044     0          n/a       n/a       n/a    146,233
r41    none        xtc_top, placed on r21      -             -1.366     -683.55    +0.533    n/a       n/a    -
r42    none        xtc_quad_r3 sign-off        12,796        +0.255     0          +0.127    0         0      150,524
r42    none        xtc_top_r3, routed          -             -1.348     -          -         0         0      240,167
r43    none        xtc_quad_r3, routed         12,803        +0.284     0          +0.136    0         0      150,569
r43    none        xtc_top_r3 A, routed        -             -0.166     -          -         0         0      244,318
r43    none        xtc_top_r3 B, routed        -             -0.332     -          -         0         0      -
r44    none        xtc_quad_r3 sign-off        12,887        +0.298     0          +0.133    0         0      152,200
r44    none        xtc_top_r3 sign-off         27,557        +0.281     0          +0.111    0         0      242,070
r45    b149515     xtc_quad_r3, release 3.0    12,887        +0.298     0          +0.133    0         0      152,200
r45    b149515     xtc_top_r3, release 3.0     27,557        +0.281     0          +0.111    0         0      242,070
r46    a3586b4     xtc_top_r3, SRAM bound      27,557        +0.281     0          -0.051    0         0      242,070
r46    a3586b4     xtc_top_r31, release 3.1    27,593        +0.216     0          +0.009    0         0      242,483
r47    none        xtc_top_r32, SRAM hold ECO  27,563        +0.281     0          +0.111    0         0      242,130
r48    a90e53a     xtc_quad_r3, release 3.2    12,887        +0.298     0          +0.133    0         0      152,200
r48    a90e53a     xtc_top_r32, release 3.2    27,563        +0.281     0          +0.111    0         0      242,130
=====  ==========  ==========================  ============  =========  =========  ========  ========  =====  ============

The records of the runs are listed below.

* ``r01_quad_synthesis.rst``: choice of AGGRESSORS and the sorted window.
* ``r03_quad_routed.rst``: the partition from placement to sign-off.
* ``r04_top_placement.rst``: the top's floorplan, density and slew limit.
* ``r06_quad_signoff.rst``: the partition's first SIGNOFF PASS.
* ``r07_top_routed.rst``: the top from placement to GDS and sign-off.
* ``r08_wide_partition.rst``: a wider partition against the channel limit,
  not kept.
* ``r09_top_signoff.rst``: the top's first SIGNOFF PASS.
* ``r10_partition_growth.rst``: the growth factor derived from r06.
* ``r11_partition_outline.rst``: the partition at 54% of its rows.
* ``r12_top_reshaped.rst``: the top around the reshaped partition.
* ``r13_r08_outline_again.rst``: the r08 outline rebuilt, and why its
  clock came out unbalanced.
* ``r14_two_sided_balance.rst``: the clock balance in both directions,
  on two outlines.
* ``r16_eco_stage.rst``: the ECO stage after routing, on violating trials
  and on the normal flow.
* ``r17_signoff_reshaped.rst``: SIGNOFF PASS of both levels on the
  reshaped outline, with the outline goals.
* ``r18_clean_signoff.rst``: ``make signoff`` from a clean checkout.
* ``r19_release_signoff.rst``: the same at a later commit, with the
  lock compared.
* ``r20_release_1_0.rst``: release 1.0, ``make signoff`` and
  ``make handoff`` from a clean checkout.
* ``r20_reports.rst``: excerpts of the flat timing and clock reports of
  release 1.0, generated by ``scripts/report_excerpts.py``.
* ``r21_eco1.rst``: ECO 1 on the routed release 1.0 levels, its patch,
  timing before and after, and frozen items.
* ``r22_release_1_1.rst``: release 1.1, ``make signoff`` of both releases,
  ``make handoff`` and the hand-off timing against sign-off.
* ``r23_top_eco1_signoff.rst``: SIGNOFF PASS of the release 1.1 top on
  release 1.0's DEF, after a first run against a stale partition report.
* ``r24_flat_signoff_parasitics.rst``: flat timing and the hand-off views of
  both releases on the parasitics of the sign-off runs, before and after.
* ``r25_r2_outline1.rst``: release 2.0's first outline, whose three trials
  overflowed at global route.
* ``r26_r2_outline2.rst``: a 160 um spine, too narrow for its south pin row.
* ``r27_r2_outline3.rst``: 30 um macro channels, stopped at the H-tree's east
  branch buffer.
* ``r28_r2_outline4.rst``: the outline taken, routed after the partition
  returned to release 1.0's pin order.
* ``r29_r2_closure.rst``: release 2.0's top through three sign-off runs, the
  reset net, clock-gate reach and OpenROAD extraction, and the two own
  targets left open.
* ``r30_release_2_0.rst``: release 2.0 from a clean checkout, six SIGNOFF
  PASS, the checksums of release 1.1 and the flow against sign-off.
* ``r31_r2_targets.rst``: the plain channel and the top's skew met in three
  layouts of the top, and the repairs after the ECO that the third needed
  for its sign-off.
* ``r32_release_2_0.rst``: release 2.0 from a clean checkout, six SIGNOFF
  PASS, every own check and target met, release 1.1's checksums, the
  hand-off timing and the flow against sign-off.
* ``r32_handoff_checksums.txt``: release 2.0's hand-off checksums of GDS,
  LEF and netlists, which later release runs compare with.
* ``r33_r21_spare_pool.rst``: release 2.1's partition with eight pools and
  repair settings, fitted into the utilization band.
* ``r34_r21_signoff.rst``: release 2.1's top, its clock gate split over both
  bands, and the sign-off of both levels.
* ``r35_eco2_metal.rst``: ECO 2 mapped onto release 2.1's spares and six
  routes of it, none of which holds met4 and via3 and meets timing.
* ``r36_release_2_1.rst``: release 2.1 from a clean checkout, eight SIGNOFF
  PASS, every own check and target met, releases 1.1 and 2.0 unchanged and
  the hand-off timing.
* ``r37_r21_stage_groups.rst``: release 2.1's revised pool, a stage group
  at each channel's reorder stage, in nine trials, and its sign-off at both
  levels.
* ``r38_eco2_metal.rst``: ECO 2 in metal alone on the revised pool, what
  broke met4, via3 or the other nets' wiring and how each was mended, and
  the sign-off of release 2.2 at both levels.
* ``r39_release_2_2.rst``: release 2.2 from a clean checkout, ten SIGNOFF
  PASS, every own check of the five releases, releases 1.1 and 2.0
  unchanged, the masks of ECO 2, the flow against sign-off and the hand-off
  timing.
* ``r40_r3_trials.rst``: release 3.0's trial syntheses of the partition.
* ``r41_r3_top_trial.rst``: release 3.0's trial placement of the top.
* ``r42_r3_first_layouts.rst``: release 3.0's first layouts of both levels.
* ``r43_r3_pool_and_top.rst``: release 3.0's rates-based spare pool and two
  tops.
* ``r44_r3_signoff.rst``: release 3.0's budgets, outline and sign-off.
* ``r45_release_3_0.rst``: the release run of release 3.0.
* ``r46_release_3_1.rst``: the release run of release 3.1, with every top
  timed under the SRAM bound.
* ``r47_sram_pins_and_skew.rst``: the SRAM pin slew held at sign-off, skew
  over every clock sink, release 3.2's ECO and the new CI steps.
* ``r48_release_3_2.rst``: the release run of release 3.2.

Run r07's slack is the sign-off run's and r08's the flow's own routed
timing, with r08's hold taken from the flat timing of both levels. The same
holds for runs r10 to r14, whose slack is the flow's own routed timing, with
r13's hold from flat timing. Run r16 gives sign-off's slack on its repaired
top. Runs r12, r13 and r14 were built again from their commits in a scratch
folder for their cell counts, and came out with the slacks first seen.

Run r24's slack is the flat timing of both levels on the parasitics of their
sign-off runs, and its cells and area are the top's. It built no layout.

Run r15 is the partition's first sign-off run on the reshaped outline. Every
check passed but the record, whose figures had moved more than 2% from those
of r06, so the verdict was SIGNOFF FAIL. Run r17 repeated it with the figures
recorded.

Run r05 is the partition rebuilt from synthesis after its functional scan
port budgets were aligned with the top's. Its figures come from the flow's
own routed timing report at the slow corner, not from a sign-off run.

Runs r25 to r28 are the trials T1 to T8 of release 2.0's outline. Their
cells, slack and area are placed figures for the trials that stopped before
routing, and a dash marks a figure whose database was overwritten. Overflow
is the number of gcell edges short of tracks at the end of global routing.
The release 2.0 rows of r28 give the flow's own routed timing, with the
kit's via resistances in its extraction, and the hold column the worst over
both corners in the func mode. Sign-off figures of release 2.0 are not
recorded here.

Run r31's T14 and T15 rows give the flow's own routed timing on its
OpenROAD extraction, with the hold column the worst over both modes and
corners; T14 and T15 were not committed. The T16 row is its sign-off run.

Runs r40 to r44 are release 3.0's trials and layouts at 10.0 ns. The r40
rows are placed figures with ideal clocks at the worst path of any kind,
without taps; a dash marks a figure that was not taken. The routed rows of
r42 and r43 give the flow's own routed timing at ss, and their sign-off
rows the sign-off runs. The commit is "none" because each ran from the
working tree of release 3.0's commit.

Run r46 times every top with the SRAM views bounded at ss and ff
(specification, section 14). Its release 3.0 row is release 3.0's layout
under the bound, and its release 3.1 row the ECO of that layout.

Run r47 is release 3.2's ECO of release 3.0's routed top in a working build
of commit 4697674, signed off with the SRAM views that hold the SRAM
address and mask pins to 0.5 ns.

``signoff.csv`` holds the figures that the sign-off command records.

The RTL was frozen at commit 3d01ee6, after the partition's first full pass
and the top's first placement. The runs from r06 on use the frozen RTL.
