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

Run r07's slack is the sign-off run's and r08's the flow's own routed
timing, with r08's hold taken from the flat timing of both levels.

Run r05 is the partition rebuilt from synthesis after its functional scan
port budgets were aligned with the top's. Its figures come from the flow's
own routed timing report at the slow corner, not from a sign-off run.

``signoff.csv`` holds the figures that the sign-off command records.

The RTL was frozen at commit 3d01ee6, after the partition's first full pass
and the top's first placement. The runs from r06 on use the frozen RTL.
