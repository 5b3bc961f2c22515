==============================
r45 Release run of release 3.0
==============================

Release 3.0 is commit b149515. This run built it from a clean clone with an
empty build folder on 2026-12-24, with ``THREADS=8`` and ``SIGNOFF_JOBS=4``,
on 11 of the 15 cores, and ran the steps below one after the other. The
commit holds every release, so this run covers releases 1.0 to 3.0 and all
twelve sign-off configurations.

=============================  ====  ========  =============================================
Step                           Exit  Time (s)  Result
=============================  ====  ========  =============================================
``make signoff``               0     6,243     SIGNOFF PASS on all twelve configurations,
                                               own checks of the six releases passed
``make handoff``               0     59        release 3.0's views, 33 files, SDC check
                                               refused its 4 broken inputs
``make handoff-timing``        0     149       10 of 10 figures within 5 ps (0.0 ps at most)
``make handoff-timing-bad``    0     47        4 of 4 broken inputs refused
``release-1.1-checksums``      0     61        8 of 8 equal to run r22, a changed one refused
``release-2.0-checksums``      0     52        8 of 8 equal to run r32, a changed one refused
``release-2.2-checksums``      0     56        8 of 8 equal to run r39, a changed one refused
``make correlation``           0     1         releases 1.0 to 3.0 (release 3.0 below)
``make r3-pictures``           0     5         both levels of release 3.0, placed and routed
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
    SIGNOFF PASS xtc_quad_r3: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_r3: 32 passed; not applicable: rebuilt, faults

Release 3.0's DEF files came out byte for byte as in run r44 (partition
e65271409152b3b2, top 72eaa9de7bb5e758), and releases 2.1 and 2.2 as in run
r39 (release 2.1 partition 67eb182a7bc2a81a, release 2.2 partition
b2a1cc71c861bab5, top of both 1d13f6313caf628b). The figures of release
3.0's sign-off are listed below.

========================  =======================  =====================
Level                     Setup / hold (ns)        Power, workload
========================  =======================  =====================
``xtc_quad_r3``           +0.298 / +0.133          7.36 mW
``xtc_top_r3``            +0.281 / +0.111          107.1 mW (estimate)
========================  =======================  =====================

Own checks
==========

Each of the six releases passed its 7 own checks, and each refused its
broken inputs. Release 3.0's (``make r3-checks``) are below, with its spare
reports and ECO 2's access trial.

::

    PASS spares xtc_quad: 420 cells in 8 groups, 2132.0 um2, every register within 180.0 um of each type
    PASS spares xtc_top: 672 cells in 16 groups, 3547.2 um2, every register within 160.0 um of each type
    refused short_reach.tcl: FAIL ... lies 157.2 um from the nearest sky130_fd_sc_hd__nand2_1, over the reach of 100.0 um
    spare access: none of 420 spares shut in
    refused release 2.1's partition: FAIL 3 spares shut in: spare_02_xnor2_1_0 spare_05_buf_2_0 spare_06_mux2_1_0
    PASS flat_timing_func_ss setup +0.282 ns (TNS 0.000), hold +0.419 ns (TNS 0.000), crossing setup +0.282 hold +0.835
    PASS flat_timing_func_ff setup +2.323 ns (TNS 0.000), hold +0.154 ns (TNS 0.000), crossing setup +2.385 hold +0.216
    PASS flat_timing_shift_ss setup +14.259 ns (TNS 0.000), hold +0.419 ns (TNS 0.000), crossing setup +14.259 hold +0.835
    PASS flat_timing_shift_ff setup +24.249 ns (TNS 0.000), hold +0.111 ns (TNS 0.000), crossing setup +24.249 hold +0.216
    PASS targets 9/9
    PASS scan_shift 19/19 chains intact
    PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)

The proof of release 3.0's routed top against its RTL by the equivalence
checker, with the SRAMs and partitions as boxes (``make
r3-top-equivalence``), was added after the release commit and is not part
of this run's ``make signoff``. It ran on the working tree's layout, whose
netlist is byte for byte the one of this run, and gave EQUIVALENT; release
2.1's routed top was refused as NOT-EQUIVALENT. From the next release run
on, ``make r3-checks`` holds both.

Hand-off timing
===============

::

    mode   corner figure             sign-off   hand-off  difference
    func   ss     setup                0.2807     0.2807     +0.0 ps
    func   ss     hold                 0.3531     0.3531     +0.0 ps
    func   ff     setup                2.3062     2.3063     +0.0 ps
    func   ff     hold                 0.1436     0.1436     +0.0 ps
    shift  ss     setup               14.3329    14.3329     -0.0 ps
    shift  ss     hold                 0.3531     0.3531     +0.0 ps
    shift  ff     setup               24.2661    24.2661     -0.0 ps
    shift  ff     hold                 0.1107     0.1107     +0.0 ps
    PASS handoff_timing 10 of 10 figures within 5 ps of sign-off

Flow against sign-off
=====================

Releases 2.1 and 2.2 lie within 1 ps at ss, tt and ff. Release 3.0 is
listed below in ps (flow minus sign-off). Hold lies within 1 ps everywhere
and shift setup within 2 ps. Func setup reads worse in the flow because the
flow also times the partition's scan outputs, which sign-off leaves to the
scan check, and because its reference for the top's port budgets is a
spare flip-flop, which sign-off leaves out of the mean clock arrival. The
aggressor path, which both time alike, lies within 1 ps (run r44).

=========  =====  ======  ======  ======
Level      Mode   Corner  Setup   Hold
=========  =====  ======  ======  ======
partition  func   ss      -91     +1
partition  func   tt      -67     0
partition  func   ff      -22     0
partition  shift  ss      +2      +1
partition  shift  tt      -1      0
partition  shift  ff      0       0
top        func   ss      -149    0
top        func   tt      -125    0
top        func   ff      -83     0
top        shift  ss      0       0
top        shift  tt      0       0
top        shift  ff      0       0
=========  =====  ======  ======  ======

CI
==

CI (``.ci/run`` on a clean clone of b149515, as root, with an empty home
folder, on four cores) passed 41 of 41 steps in 17 minutes 18 seconds,
alongside this run.
