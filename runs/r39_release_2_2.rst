==============================
r39 Release run of release 2.2
==============================

Release 2.1 is commit 4cb8124 and release 2.2 commit 2f23588. This run built
release 2.2's commit from a clean clone with an empty build folder on
2026-12-24, with ``THREADS=8`` and ``SIGNOFF_JOBS=4``, on 11 of the 15
cores, and ran the steps below one after the other. Release 2.2's commit
holds every release, so this run covers releases 1.0 to 2.2 and all ten
sign-off configurations.

=============================  ====  ========  =============================================
Step                           Exit  Time (s)  Result
=============================  ====  ========  =============================================
``make signoff``               0     4,726     SIGNOFF PASS on all ten configurations, own
                                               checks of the five releases passed
``make handoff``               0     47        release 2.2's views, 33 files, SDC check
                                               refused its 4 broken inputs
``make handoff-timing``        0     112       10 of 10 figures within 5 ps (0.0 ps at most)
``make handoff-timing-bad``    0     41        4 of 4 broken inputs refused
``release-1.1-checksums``      0     57        8 of 8 equal to run r22, a changed one refused
``release-2.0-checksums``      0     52        8 of 8 equal to run r32, a changed one refused
``make correlation``           0     1         releases 1.0 to 2.0 (below for 2.1 and 2.2)
``make r21-spares``,           0     1         both levels within reach; a reach of 100 um
``r21-spares-bad``                             refused
=============================  ====  ========  =============================================

Sign-off
========

The verdict lines are below. Every run compared its figures with
``runs/signoff.csv`` and found them within 2%.

::

    SIGNOFF PASS xtc_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_r2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_r2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_r21: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_r21: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_quad_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults

Release 2.1's and 2.2's DEF files came out byte for byte as in runs r37 and
r38 (release 2.1 partition 67eb182a7bc2a81a, release 2.2 partition
b2a1cc71c861bab5, top of both 1d13f6313caf628b). Releases 1.1 and 2.0 are
unchanged by their checksums (below).

========================  =======================  =====================
Level                     Setup / hold (ns)        Power, workload
========================  =======================  =====================
``xtc_quad_r21``          +0.418 / +0.136          5.67 mW
``xtc_top_r21``           +0.297 / +0.089          91.0 mW (estimate)
``xtc_quad_eco2``         +0.417 / +0.135          5.69 mW
``xtc_top_eco2``          +0.297 / +0.089          91.1 mW (estimate)
========================  =======================  =====================

Own checks
==========

Each of the five releases passed its 7 own checks, and each refused its
broken inputs. Those of release 2.2 (``make eco2-checks``) are below, with
its equivalence proof, the layer comparison and the byte comparison of its
top with release 2.1's.

::

    refused build/r21/xtc_quad/6_final.v: Verdict: NOT-EQUIVALENT
    PASS masks: 6 metal layers differ, no protected layer does
    refused release 2.0's GDS: FAIL masks: 13 protected layers differ: nwell pin, nwell, diff, 66/15, poly, licon, li1 pin, li1, via3, met4, nsdm, psdm, npc
    PASS top_unchanged build/eco2/xtc_top/6_final.def equals build/r21/xtc_top/6_final.def
    PASS flat_timing_func_ss setup +0.297 ns (TNS 0.000), hold +0.470 ns (TNS 0.000), crossing setup +0.317 hold +0.837
    PASS flat_timing_func_ff setup +2.465 ns (TNS 0.000), hold +0.149 ns (TNS 0.000), crossing setup +4.351 hold +0.219
    PASS flat_timing_shift_ss setup +16.187 ns (TNS 0.000), hold +0.470 ns (TNS 0.000), crossing setup +16.187 hold +0.837
    PASS flat_timing_shift_ff setup +24.975 ns (TNS 0.000), hold +0.089 ns (TNS 0.000), crossing setup +24.975 hold +0.219
    PASS targets 9/9
    PASS scan_shift 19/19 chains intact
    PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
    PASS spares xtc_quad: 424 cells in 8 groups, 2122.0 um2, every register within 180.0 um of each type
    PASS spares xtc_top: 672 cells in 16 groups, 3547.2 um2, every register within 160.0 um of each type

The equivalence proof of the patched partition ended EQUIVALENT (with
``scan_en`` held at 0). Release 2.1's own checks passed likewise, with flat
timing at setup +0.297 ns and hold +0.089 ns, the same targets and 19 of 19
chain segments.

The targets check of releases 2.1 and 2.2 gave the figures below; the two
share the top's layout.

==========================  ==============  ==============
Target                      Limit           Releases 2.1
                                            and 2.2
==========================  ==============  ==============
partition utilization       53.5 to 54.5%   54.24%
die aspect ratio            at most 1.2     1.151
plain channel               at most 30 um   15.2 um
insertion delay             at most 6.0 ns  4.138 ns
skew within an instance     at most 0.5 ns  0.416 ns (top)
skew across the block       at most 0.7 ns  0.416 ns
tap arrivals                within 0.15 ns  0.036 ns
hold buffers, partition     under 8%        0.01%
hold buffers, top           under 8%        2.30%
==========================  ==============  ==============

The top's own skew is 0.416 ns, against release 2.0's 0.458 ns.

Masks of ECO 2
==============

The layer comparison of release 2.2's partition GDS with release 2.1's:

======  =========  ========
Layer   Area um2   Polygons
======  =========  ========
mcon    19.351     724
met1    703.680    1,568
via     40.367     1,798
met2    1,023.336  1,475
via2    43.440     1,086
met3    1,500.981  533
======  =========  ========

li1, met4, via3 and every base layer are unchanged.

Hand-off
========

``make handoff`` built release 2.2 by default, with the GDS time of commit
2f23588. Its timing of the top from the hand-off folder alone agreed with
sign-off's timing of the same layout on the hand-off views within 0.0 ps on
all 10 figures:

::

    shift  ss     hold                 0.4696     0.4696     +0.0 ps
    shift  ff     setup               24.9900    24.9900     +0.0 ps
    shift  ff     hold                 0.0891     0.0891     +0.0 ps
    PASS handoff_timing 10 of 10 figures within 5 ps of sign-off

``make handoff-timing-bad`` refused the changed period, the missing figure,
the unreadable SDC line and the ss SDCs read at ff. Both checksum
comparisons passed: release 1.1's hand-off gave run r22's checksums and
release 2.0's gave run r32's, each rebuilt with the GDS time of its release
commit, and each comparison refused a record with one checksum changed.

Flow against sign-off
=====================

``make correlation`` of commit 2f23588 prints releases 1.0 to 2.0 only. The
tables of releases 2.1 and 2.2 below were printed from this run's build by
the same script with the two lines that a later commit adds to the target.
Every row lies within 1 ps.

Release 2.1 flow against sign-off
---------------------------------

=========  =====  ======  =====  =========  =============  ===============
Level      Mode   Corner  Check  Flow (ns)  Sign-off (ns)  Difference (ps)
=========  =====  ======  =====  =========  =============  ===============
partition  func   ss      setup  0.417      0.418          -1
partition  func   ss      hold   0.299      0.300          -1
partition  func   tt      setup  3.052      3.052          0
partition  func   tt      hold   0.194      0.194          0
partition  func   ff      setup  3.277      3.277          0
partition  func   ff      hold   0.151      0.151          0
partition  shift  ss      setup  17.865     17.865         0
partition  shift  ss      hold   0.299      0.300          -1
partition  shift  tt      setup  20.989     20.989         0
partition  shift  tt      hold   0.194      0.194          0
partition  shift  ff      setup  22.305     22.304         +1
partition  shift  ff      hold   0.136      0.136          0
top        func   ss      setup  0.297      0.297          0
top        func   ss      hold   0.470      0.470          0
top        func   tt      setup  1.824      1.824          0
top        func   tt      hold   0.268      0.268          0
top        func   ff      setup  2.466      2.465          +1
top        func   ff      hold   0.168      0.168          0
top        shift  ss      setup  16.322     16.322         0
top        shift  ss      hold   0.470      0.470          0
top        shift  tt      setup  22.438     22.437         +1
top        shift  tt      hold   0.223      0.223          0
top        shift  ff      setup  25.003     25.003         0
top        shift  ff      hold   0.090      0.089          +1
=========  =====  ======  =====  =========  =============  ===============

Release 2.2 flow against sign-off
---------------------------------

=========  =====  ======  =====  =========  =============  ===============
Level      Mode   Corner  Check  Flow (ns)  Sign-off (ns)  Difference (ps)
=========  =====  ======  =====  =========  =============  ===============
partition  func   ss      setup  0.416      0.417          -1
partition  func   ss      hold   0.285      0.285          0
partition  func   tt      setup  3.047      3.047          0
partition  func   tt      hold   0.187      0.187          0
partition  func   ff      setup  3.275      3.275          0
partition  func   ff      hold   0.149      0.149          0
partition  shift  ss      setup  17.804     17.804         0
partition  shift  ss      hold   0.285      0.285          0
partition  shift  tt      setup  20.962     20.961         +1
partition  shift  tt      hold   0.187      0.187          0
partition  shift  ff      setup  22.291     22.291         0
partition  shift  ff      hold   0.135      0.135          0
top        func   ss      setup  0.297      0.297          0
top        func   ss      hold   0.470      0.470          0
top        func   tt      setup  1.824      1.824          0
top        func   tt      hold   0.268      0.268          0
top        func   ff      setup  2.466      2.465          +1
top        func   ff      hold   0.168      0.168          0
top        shift  ss      setup  16.262     16.262         0
top        shift  ss      hold   0.470      0.470          0
top        shift  tt      setup  22.411     22.411         0
top        shift  tt      hold   0.223      0.223          0
top        shift  ff      setup  24.990     24.990         0
top        shift  ff      hold   0.090      0.089          +1
=========  =====  ======  =====  =========  =============  ===============


CI
==

CI (``.ci/run`` on a clean clone of commit 2f23588, as root with an empty
home folder, on four cores) passed 34 of 34 steps in 16 minutes 38 seconds,
alongside this run. It now builds release 2.1's routed partition, ECO 2's
metal change and its equivalence proof; the coverage and mutants of release
1.1's top moved to the release run's sign-off.

Not run
=======

The hand-off timing covers ss and ff, not tt. No capture pattern set was
generated, so the stuck-at coverage of the scan test is not known.
