=========================
r32 Release 2.0 (d309ff7)
=========================

Release 2.0 is commit d309ff7. It holds the layouts of run r31 (commit
345afad) and a change to ``.ci/run`` only, which installs pytest from the
distribution (see CI below). The release run was made on 2026-12-23 on a
clean clone of d309ff7 with an empty build folder, with ``THREADS=8``. Its
steps and their times are listed below.

=================================  =====  ========  ===========================================
Step                               Exit   Time (s)  Result
=================================  =====  ========  ===========================================
``make signoff SIGNOFF_JOBS=5``    0      2,447     six SIGNOFF PASS, the own checks of the
                                                    three releases 7 of 7 each
``make handoff``                   0      51        release 2.0's views and the manifest
``make handoff-timing``            0      113       10 of 10 figures within 5 ps
``make handoff-timing-bad``        0      44        5 of 5 broken inputs refused
``make release-1.1-checksums``     0      51        8 of 8 checksums equal, a changed one
                                                    refused
=================================  =====  ========  ===========================================

Sign-off
========

The verdict lines are given below.

.. code-block:: text

   SIGNOFF PASS xtc_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS xtc_quad_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS xtc_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS xtc_quad_r2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS xtc_top_r2: 31 passed; not applicable: frozen, rebuilt, faults

The release 2.0 top gave the figures of run r31's T16, the layout that run
signed off: setup +0.343 ns and hold +0.092 ns over all modes and corners,
3,984,702 um2 (2,141.76 x 1,860.48 um), 27,288 cells, 245,447 um2 of cells,
3,516,344 um of wire, no router or DRC violation, 0.033% of static IR drop
and 91.5 mW on the workload (an estimate, from the SRAMs' typical-only
view). The routed DEF's SHA-256 begins ``6ce6da41daddc40d``. The partition
is that of run r30: setup +0.734 ns, hold +0.115 ns, 12,029 cells,
147,316 um2 of cells in 294,142 um2 (DEF SHA-256 ``b660e3dcbb1e0419``).

Own checks
==========

The own checks passed 7 of 7 for each release, and every broken input was
refused.

.. code-block:: text

   release 2.0
   PASS flat_timing_func_ss setup +0.259 ns (TNS 0.000), hold +0.621 ns (TNS 0.000), crossing setup +0.418 hold +0.785
   PASS flat_timing_func_ff setup +2.436 ns (TNS 0.000), hold +0.144 ns (TNS 0.000), crossing setup +4.403 hold +0.206
   PASS flat_timing_shift_ss setup +13.293 ns (TNS 0.000), hold +0.566 ns (TNS 0.000), crossing setup +13.293 hold +0.785
   PASS flat_timing_shift_ff setup +23.803 ns (TNS 0.000), hold +0.092 ns (TNS 0.000), crossing setup +23.803 hold +0.206
   PASS targets 9/9
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   own-checks: 7 passed, 0 failed
   refused wide_channel: FAIL targets 8/9 plain channel: 40.0 um
   refused tall_die: FAIL targets 7/9 die aspect ratio: 1.250; plain channel: 822.2 um
   refused low_utilization: FAIL targets 8/9 partition utilization: 52.9 %
   refused tap_spread: FAIL targets 8/9 tap arrivals: 0.300 ns apart
   refused cut_chain: FAIL scan_shift 14/19 chains intact xtc_quad chain 1: pattern never came out whole (chain of 814); ...
   refused short_chain: FAIL scan_shift 14/19 chains intact xtc_quad chain 2: 814 flops shifted, the chain file lists 813; ...
   refused thin_parasitics: FAIL flat_timing_func_ss setup +0.277 ns (TNS 0.000), hold +0.620 ns (TNS 0.000), crossing setup +0.667 hold +0.769 5300 loaded drivers without parasitics, first u_quad0/_08285_/Y
   refused missing_parasitics: FAIL flat_timing_shift_ss - missing build/r2/own/bad/no_signoff/xtc_quad_r2/parasitics/ss_100C_1v60.spef, build/r2/own/bad/no_signoff/xtc_top_r2/parasitics/ss_100C_1v60.spef
   refused early_reset: FAIL reset_x control 144/147 known, fields 89/92 known (resets 0 clk_vec and 0 clk_fab periods) first unknown: 6.2 ns vnr_valid

   releases 1.0 and 1.1 (the same lines for both, release 1.1's func ss setup +0.460)
   PASS flat_timing_func_ss setup +0.461 ns (TNS 0.000), hold +0.472 ns (TNS 0.000), crossing setup +0.461 hold +0.944
   PASS flat_timing_func_ff setup +2.566 ns (TNS 0.000), hold +0.146 ns (TNS 0.000), crossing setup +4.356 hold +0.237
   PASS flat_timing_shift_ss setup +18.503 ns (TNS 0.000), hold +0.472 ns (TNS 0.000), crossing setup +18.503 hold +0.944
   PASS flat_timing_shift_ff setup +25.719 ns (TNS 0.000), hold +0.144 ns (TNS 0.000), crossing setup +25.719 hold +0.237
   PASS targets 9/9
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   own-checks: 7 passed, 0 failed

   release 1.1's ECO controls
   refused build/xtc_quad/6_final.v: Verdict: NOT-EQUIVALENT
   PASS top_unchanged build/eco1/xtc_top/6_final.def equals build/xtc_top/6_final.def
   refused moved_cell.def: FAIL top_unchanged build/eco1/bad/moved_cell.def differs from build/xtc_top/6_final.def: ...

Two controls' lines are cut at ``...`` above; the full lines stand in the
run's log of ``make signoff``.

The targets of release 2.0 are listed below, from ``build/r2/own/targets.rpt``.

==========================  ==============  ==================  =====
Target                      Result          Limit               Pass
==========================  ==============  ==================  =====
partition utilization       54.2%           53.5% to 54.5%      yes
die aspect ratio            1.151           at most 1.2         yes
plain channel               15.2 um         at most 30 um       yes
insertion delay             4.099 ns        at most 6.0 ns      yes
skew within an instance     0.458 ns (top)  at most 0.5 ns      yes
skew across the block       0.458 ns        at most 0.7 ns      yes
tap arrivals                0.006 ns apart  within 0.15 ns      yes
hold buffers, partition     0.01%           under 8%            yes
hold buffers, top           2.19%           under 8%            yes
==========================  ==============  ==================  =====

The plain channel is ``u_quad1``'s east side to the die edge, and the
partitions' own skew is 0.155 ns in each instance. The four taps are
reached at 2.100, 2.095, 2.101 and 2.097 ns (late).

Releases 1.0 and 1.1 unchanged
==============================

``make release-1.1-checksums`` built release 1.1's hand-off with the GDS
time of commit 19e1c9a and compared it with ``runs/r22_handoff_checksums.txt``.

.. code-block:: text

   xtc_quad/xtc_quad.gds        be8b33ab15cb  equal
   xtc_quad/xtc_quad.lef        1d9fd9b94bc5  equal
   xtc_quad/xtc_quad.v          252f92230000  equal
   xtc_quad/xtc_quad_pg.v       b158f471354c  equal
   xtc_top/xtc_top.gds          a3ded2286e1b  equal
   xtc_top/xtc_top.lef          0a1130817b1f  equal
   xtc_top/xtc_top.v            9a356dfd408e  equal
   xtc_top/xtc_top_pg.v         19c188b6b19c  equal
   PASS checksums 8 of 8 equal
   refused a changed checksum: FAIL checksums 7 of 8 equal: xtc_top/xtc_top.gds differs

Hand-off
========

``make handoff`` wrote release 2.0's views into ``build/handoff`` and passed
its SDC check on 12 of 12 files (both modes of both levels at ss, tt and ff),
with its four broken inputs refused. The top was then timed from
``build/handoff`` alone and compared with sign-off's timing of the same
layout with the partition's hand-off views
(``build/signoff/xtc_top_r2_handoff``). The figures are in ns.

======  ======  ===============  ==========  ==========  ==========
Mode    Corner  Figure           Sign-off    Hand-off    Difference
======  ======  ===============  ==========  ==========  ==========
func    ss      setup            0.3425      0.3425      +0.0 ps
func    ss      hold             0.6896      0.6896      +0.0 ps
func    ss      clk_fab period   20.0000     20.0000     +0.0 ps
func    ss      clk_vec period   12.5000     12.5000     +0.0 ps
func    ff      setup            2.4360      2.4360      +0.0 ps
func    ff      hold             0.1741      0.1741      +0.0 ps
shift   ss      setup            13.3789     13.3789     +0.0 ps
shift   ss      hold             0.5656      0.5656      +0.0 ps
shift   ff      setup            23.8238     23.8239     +0.1 ps
shift   ff      hold             0.0925      0.0925      +0.0 ps
======  ======  ===============  ==========  ==========  ==========

``make handoff-timing-bad`` refused all five broken inputs:

.. code-block:: text

   refused period: FAIL handoff_timing 2 of 10 figures off sign-off by more than 5 ps, worst func ss setup: func ss setup -500.0 ps, func ss clk_vec period -500.0 ps
   refused figure: FAIL handoff_timing - not found: hold_slack_shift_ff_n40C_1v95_ns (sign-off report build/handoff_bad/timing/report.json)
   refused unread: FAIL handoff_timing - 1 of 4 sessions gave no figures, first func ss: exit 1, see build/handoff_bad/timing/unread/func_ss.log
   refused corner: FAIL handoff_timing 1 of 10 figures off sign-off by more than 5 ps, worst shift ff setup: shift ff setup +8.1 ps
   refused flow_views: FAIL handoff_timing 2 of 10 figures off sign-off by more than 5 ps, worst shift ss setup: shift ss setup +166.2 ps, shift ff setup +28.2 ps

The ``flow_views`` control is the top's own sign-off run, which times the
partitions by the flow's views: its func figures equal the hand-off's, and
its shift-mode setup lies 166.2 ps (ss) and 28.2 ps (ff) from them, on the
partitions' ``scan_en`` input (the partition's flow extraction, below).

Flow against sign-off
=====================

The flow's worst slacks after routing (``reports/6_timing_*.rpt``) are
compared below with sign-off's worst of all checks of each mode and corner.
The differences are the flow's figure less sign-off's, in ps.

=========  ======  ======  =====  ==========  ==========  ===========
Level      Mode    Corner  Check  Flow (ns)   Sign-off    Difference
=========  ======  ======  =====  ==========  ==========  ===========
partition  func    ss      setup  0.496       0.734       -238
partition  func    ss      hold   0.271       0.253       +18
partition  func    ff      setup  3.275       3.269       +6
partition  func    ff      hold   0.143       0.144       -1
partition  shift   ss      setup  18.365      18.552      -187
partition  shift   ss      hold   0.271       0.253       +18
partition  shift   ff      setup  22.473      22.486      -13
partition  shift   ff      hold   0.099       0.115       -16
top        func    ss      setup  0.340       0.343       -3
top        func    ss      hold   0.681       0.690       -9
top        func    ff      setup  2.436       2.436       0
top        func    ff      hold   0.174       0.174       0
top        shift   ss      setup  13.291      13.213      +78
top        shift   ss      hold   0.565       0.566       -1
top        shift   ff      setup  23.782      23.796      -14
top        shift   ff      hold   0.093       0.092       +1
=========  ======  ======  =====  ==========  ==========  ===========

The partition is the layout of run r30, and its rows equal that run's to
within 1 ps of rounding. Run r30 timed the same database in one session with
either SPEF and either order of reading, which reproduced sign-off within
3 ps, and so found two causes that together give every difference over
10 ps (``r30_release_2_0.rst``):

* The partition is extracted by the layout tool, and sign-off extracts it
  with OpenROAD, with the same rules and via resistances. The layout tool's
  SPEF holds 11% more capacitance (138.95 pF against 125.31 pF at ss). This
  is most of the partition's differences in setup at ss and of its +18 ps
  at the ss removal check.
* Every port budget counts from a register near the mean clock arrival,
  picked when the constraints are read. The flow's report scripts read the
  constraints before the parasitics and sign-off after them, so they pick
  different registers. At the partition this gives -10 to +9 ps, and at the
  top the +78 ps and -14 ps in shift setup.

The top is extracted by OpenROAD in the flow as in sign-off, so the other
top rows lie within 10 ps.

CI
==

The first CI run on a clean clone of commit 345afad, with the distribution's
Python 3.13 first on PATH, stopped at its first step: that Python refuses
pip installs into the system (PEP 668). Commit d309ff7 installs pytest from
Debian's ``python3-pytest`` and keeps pip for an interpreter of its own, and
no longer installs docutils, which nothing imports. ``.ci/run`` on a clean
clone of d309ff7, as root with an empty HOME, then passed 23 of 23 steps in
1,016 s, with ``THREADS=4`` on four cores while the release run held the
others.

Not run
=======

The typical corner was not compared between the flow and sign-off. The
release 2.0 hand-off of release 1.0 was not built. No capture pattern set
was generated for the scan test.
