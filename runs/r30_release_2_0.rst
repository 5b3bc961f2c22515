=========================
r30 Release 2.0 (a923499)
=========================

Release 2.0 is commit a923499. The release run was made on 2026-12-23 on a
clean clone of that commit with an empty build folder, with ``THREADS=8``.
Its steps and their times are listed below.

=================================  =====  ========  ===========================================
Step                               Exit   Time (s)  Result
=================================  =====  ========  ===========================================
``make signoff SIGNOFF_JOBS=5``    2      2,518     six SIGNOFF PASS; release 2.0's own targets
                                                    check failed (two listed misses)
``make handoff``                   0      68        release 2.0, 33 files and the manifest
``make handoff-timing``            0      138       10 of 10 figures within 5 ps
``make handoff-timing-bad``        2      65        4 of 5 refused, see below
``make release-1.1-checksums``     0      58        8 of 8 checksums equal, a changed one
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

The release 2.0 top is the layout signed off in run r29, byte for byte
(DEF SHA-256 ``27da43f8...``). Its main figures are setup +0.038 ns and hold
+0.090 ns over all modes and corners, 3,984,702 um2, 251,285 um2 of cells
and 91.9 mW on the workload (an estimate). The partition gives setup
+0.734 ns, hold +0.115 ns and 294,142 um2.

Own checks
==========

The own checks of releases 1.0 and 1.1 passed 7 of 7 each. Release 2.0
passed 6 of 7, and its broken inputs were all refused.

.. code-block:: text

   release 2.0
   PASS flat_timing_func_ss setup +0.038 ns (TNS 0.000), hold +0.381 ns (TNS 0.000), crossing setup +0.377 hold +0.770
   PASS flat_timing_func_ff setup +2.423 ns (TNS 0.000), hold +0.129 ns (TNS 0.000), crossing setup +4.331 hold +0.224
   PASS flat_timing_shift_ss setup +14.229 ns (TNS 0.000), hold +0.381 ns (TNS 0.000), crossing setup +14.229 hold +0.770
   PASS flat_timing_shift_ff setup +24.185 ns (TNS 0.000), hold +0.090 ns (TNS 0.000), crossing setup +24.185 hold +0.224
   FAIL targets 7/9 plain channel: 34.5 um; skew within an instance: 0.502 ns
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   refused wide_channel: FAIL targets 7/9 plain channel: 40.0 um; skew within an instance: 0.502 ns
   refused tall_die: FAIL targets 6/9 die aspect ratio: 1.250; plain channel: 822.2 um; skew within an instance: 0.502 ns
   refused missing_parasitics: FAIL flat_timing_shift_ff - missing build/r2/own/bad/no_signoff/...

   releases 1.0 and 1.1 (the same lines for both, release 1.1's func ss setup +0.460)
   PASS flat_timing_func_ss setup +0.461 ns (TNS 0.000), hold +0.472 ns (TNS 0.000), crossing setup +0.461 hold +0.944
   PASS flat_timing_func_ff setup +2.566 ns (TNS 0.000), hold +0.146 ns (TNS 0.000), crossing setup +4.356 hold +0.237
   PASS targets 9/9
   own-checks: 7 passed, 0 failed

The targets of release 2.0 are listed below, from ``build/r2/own/targets.rpt``.

==========================  ==============  ==================  =====
Target                      Result          Limit               Pass
==========================  ==============  ==================  =====
partition utilization       54.2%           53.5% to 54.5%      yes
die aspect ratio            1.151           at most 1.2         yes
plain channel               34.5 um         at most 30 um       no
insertion delay             4.411 ns        at most 6.0 ns      yes
skew within an instance     0.502 ns (top)  at most 0.5 ns      no
skew across the block       0.502 ns        at most 0.7 ns      yes
tap arrivals                0.041 ns apart  within 0.15 ns      yes
hold buffers, partition     0.01%           under 8%            yes
hold buffers, top           2.55%           under 8%            yes
==========================  ==============  ==================  =====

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

Hand-off timing
===============

The top was timed from ``build/handoff`` alone and compared with sign-off's
timing of the same layout with the partition's hand-off views
(``build/signoff/xtc_top_r2_handoff``). The figures are in ns.

======  ======  ======  ==========  ==========  ==========
Mode    Corner  Check   Sign-off    Hand-off    Difference
======  ======  ======  ==========  ==========  ==========
func    ss      setup   0.0378      0.0378      +0.0 ps
func    ss      hold    0.3810      0.3810      +0.0 ps
func    ff      setup   2.4233      2.4233      +0.0 ps
func    ff      hold    0.1286      0.1286      +0.0 ps
shift   ss      setup   14.2256     14.2256     +0.0 ps
shift   ss      hold    0.3810      0.3810      +0.0 ps
shift   ff      setup   24.1660     24.1661     +0.1 ps
shift   ff      hold    0.0903      0.0903      +0.0 ps
======  ======  ======  ==========  ==========  ==========

Against the top's own sign-off run, which times the partitions by the flow's
views, the func figures are equal and the shift-mode setup differs by
+169.1 ps at ss and +29.3 ps at ff, on the partitions' ``scan_en`` input.
The flow's partition views rest on the layout tool's extraction of the
partition (see the correlation below). The control that must refuse that
comparison did refuse it, but the make target expected release 1.1's text
(``func ss setup``) and so failed. Commit 5ed4b19 makes it expect any figure
over 5 ps, and the target then refused 5 of 5 in the same build folder.

Flow against sign-off
=====================

The flow's worst slacks after routing (``reports/6_timing_*.rpt``) are
compared below with sign-off's worst of all checks of each mode and corner.
The differences are the flow's figure less sign-off's, in ps.

=========  ======  ======  =====  ==========  ==========  ===========
Level      Mode    Corner  Check  Flow (ns)   Sign-off    Difference
=========  ======  ======  =====  ==========  ==========  ===========
partition  func    ss      setup  0.496       0.734       -239
partition  func    ss      hold   0.271       0.253       +18
partition  func    ff      setup  3.275       3.269       +6
partition  func    ff      hold   0.143       0.144       -1
partition  shift   ss      setup  18.365      18.552      -187
partition  shift   ss      hold   0.271       0.253       +18
partition  shift   ff      setup  22.473      22.486      -13
partition  shift   ff      hold   0.099       0.115       -16
top        func    ss      setup  0.036       0.038       -2
top        func    ss      hold   0.382       0.381       +1
top        func    ff      setup  2.423       2.423       0
top        func    ff      hold   0.130       0.129       +1
top        shift   ss      setup  14.140      14.057      +83
top        shift   ss      hold   0.382       0.381       +1
top        shift   ff      setup  24.123      24.137      -13
top        shift   ff      hold   0.090       0.090       0
=========  ======  ======  =====  ==========  ==========  ===========

Two causes explain every difference over 10 ps. Each was shown by timing
the same database in one session with either SPEF and either order of
reading, which then reproduced sign-off within 3 ps.

* The partition is extracted by the layout tool, and sign-off extracts it
  with OpenROAD, with the same rules and via resistances. The layout tool's
  SPEF holds 11% more capacitance (138.95 pF against 125.31 pF at ss) with
  a smaller coupling share. On the func ss setup path, 224 ps of the
  difference lie in the logic cone. This gives -228 ps at func ss setup,
  -179 ps at shift ss setup and +11 ps at the ss removal check. The top of
  release 2.0 is extracted by OpenROAD in the flow (run r29), so its flow
  and sign-off parasitics are the same.
* Every port budget counts from a register near the mean clock arrival,
  picked when the constraints are read. The flow's report scripts read the
  constraints before the parasitics and sign-off after them, so they pick
  different registers. This gives the top's +83 ps and -13 ps in shift
  setup (reference latencies 4.044 against 4.130 ns at ss), and -10 to
  +9 ps at the partition.

CI
==

``scripts/ci.sh`` on a clean clone of commit c37fa85 (the release 2.0 flow
before the last closure and record commits) passed 23 of 23 steps in
12 minutes 40 seconds, with four layout threads.

Not run
=======

The typical corner was not compared between the flow and sign-off. The
release 2.0 hand-off of release 1.0 was not built. No capture pattern set
was generated for the scan test.
