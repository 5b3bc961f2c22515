==============================
r36 Release run of release 2.1
==============================

Release 2.1 is commit 0b40fb8. This run built it from a clean clone of that
commit with an empty build folder on 2026-12-24, with ``THREADS=8`` and
``SIGNOFF_JOBS=5``, and ran the steps below one after the other. Release
2.2 was not made (run r35), so this run covers releases 1.0 to 2.1.

=========================  ====  ========  =============================================
Step                       Exit  Time (s)  Result
=========================  ====  ========  =============================================
``make signoff``           0     4,341     SIGNOFF PASS on all eight configurations, own
                                           checks of the four releases passed
``make handoff``           0     63        release 2.1's views, 33 files, SDC check
                                           refused its 4 broken inputs
``make handoff-timing``    0     124       10 of 10 figures within 5 ps (0.5 ps at most)
``make handoff-timing-bad``  2   59        4 broken inputs refused, the flow-views case
                                           accepted (below)
``release-1.1-checksums``  0     70        8 of 8 equal to run r22, a changed one refused
``release-2.0-checksums``  0     66        8 of 8 equal to run r32, a changed one refused
=========================  ====  ========  =============================================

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

Release 2.1's DEF files came out byte for byte as in run r34 (partition
0b79c1b5a25be2c9, top 2a52ad13510ccd76), and those of releases 1.0 to 2.0
as in run r32.

Own checks
==========

Each of the four releases passed its 7 own checks. Those of release 2.1 are
below. Release 2.1's spare report passed at both levels, and refused a reach
of 100 um; the own checks of releases 2.0 and 2.1 refused each of their 9
broken inputs.

::

    PASS flat_timing_func_ss setup +0.309 ns (TNS 0.000), hold +0.480 ns (TNS 0.000), crossing setup +0.309 hold +0.891
    PASS flat_timing_func_ff setup +2.534 ns (TNS 0.000), hold +0.103 ns (TNS 0.000), crossing setup +4.287 hold +0.221
    PASS flat_timing_shift_ss setup +16.388 ns (TNS 0.000), hold +0.480 ns (TNS 0.000), crossing setup +16.388 hold +0.891
    PASS flat_timing_shift_ff setup +25.034 ns (TNS 0.000), hold +0.103 ns (TNS 0.000), crossing setup +25.034 hold +0.221
    PASS targets 9/9
    PASS scan_shift 19/19 chains intact
    PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
    PASS spares xtc_quad: 336 cells in 8 groups, 1771.7 um2, every register within 160.0 um of each type
    PASS spares xtc_top: 672 cells in 16 groups, 3547.2 um2, every register within 160.0 um of each type

The targets check of release 2.1 gave the figures below.

==========================  ==============  ==============
Target                      Limit           Release 2.1
==========================  ==============  ==============
partition utilization       53.5 to 54.5%   54.36%
die aspect ratio            at most 1.2     1.151
plain channel               at most 30 um   15.2 um
insertion delay             at most 6.0 ns  4.107 ns
skew within an instance     at most 0.5 ns  0.352 ns (top)
skew across the block       at most 0.7 ns  0.352 ns
tap arrivals                within 0.15 ns  0.006 ns
hold buffers, partition     under 8%        0.01%
hold buffers, top           under 8%        2.02%
==========================  ==============  ==============

The top's own skew is 0.352 ns, against release 2.0's 0.458 ns.

Hand-off
========

``make handoff`` built release 2.1 by default, with the GDS time of commit
0b40fb8. Its timing of the top from the hand-off folder alone agreed with
sign-off's timing of the same layout on the hand-off views within 0.5 ps.
``make handoff-timing-bad`` refused the changed period, the missing figure,
the unreadable SDC line and the ss SDCs read at ff, but accepted the top's
own sign-off report, which it expected to refuse:

::

    ACCEPTED flow_views: PASS handoff_timing 10 of 10 figures within 5 ps of sign-off

That case was a broken input only while the flow extracted the partition
with the layout tool, whose views put the top's setup up to 0.18 ns off the
hand-off views. Release 2.1's flow extracts as sign-off does, so the report
of its top's own sign-off now agrees within 5 ps. Commit ea9d0ef keeps the
case for releases 1.0 to 2.0 alone; the same build, run again with that
change, refused 4 of 4 and passed.

Both checksum comparisons passed. Release 1.1's hand-off gave run r22's
checksums and release 2.0's gave run r32's (``runs/r32_handoff_checksums.txt``),
each rebuilt with the GDS time of its release commit, and each comparison
refused a record with one checksum changed.

CI
==

CI (``.ci/run`` on a clean clone, as root with an empty home folder, on four
cores) passed 31 of 31 steps in 20 minutes at commit cfe6fed, alongside this
run. At commit 0b40fb8 it had passed 26 of 27: the sign-off command's mutant
run of ``xtc_top_eco1`` stopped once on "Text file busy" when it started a
bench script, and passed at cfe6fed.

Not run
=======

Release 2.2 and its sign-off configurations, ECO 2's layout stages and its
hand-off (run r35). The typical corner enters the flow-against-sign-off table
(``make correlation``) but not the hand-off timing, which times ss and ff.
