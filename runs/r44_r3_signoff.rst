==================================================
r44 Release 3.0, budgets, outline and sign-off
==================================================

This run made the changes that run r43's record lists and laid out both
levels with ``make r3-final``, eight threads, on 2026-12-24, from the
working tree of this release. Both levels were then signed off
(``signoff run ... --record``), and ``make r3-checks``, ``make handoff``
and ``make handoff-timing`` ran on the same layouts. The pictures are
``runs/images/r44_quad_place.png``, ``r44_quad_final.png``,
``r44_top_place.png`` and ``r44_top_final.png``.

Partition trials
================

The first partition of this run gave ``agg_*`` 1.5 ns and the scan outputs
8.5 ns, with the outline derived by section 11.2's rule and the factor of
1.270. Synthesis grew to 123,606 um2, the rule chose 56 row pairs and a die
of 965.08 x 310.08 um, the partition routed at 54.7%, over the band, and
missed setup by 0.307 ns on the scan outputs, whose chains end up to 300 um
from their pins. It was overwritten before a picture was taken. The
partition that followed takes 55 row pairs with a margin of one row, as
section 13.6 gives, ``agg_*`` 1.35 ns, the scan outputs 7.75 ns, a
``buf_8`` at each chain's end and a repair margin of 0.40 ns.

Results
=======

The figures of the signed-off layouts are listed below.

===================================  ======================  ======================
Figure                               ``xtc_quad_r3``         ``xtc_top_r3``
===================================  ======================  ======================
verdict                              SIGNOFF PASS, 28        SIGNOFF PASS, 31
                                     checks                  checks
setup / hold, all modes and corners  +0.298 / +0.133 ns      +0.281 / +0.111 ns
                                                             (estimate)
cells / cell area                    12,887 / 152,200 um2    27,557 / 242,070 um2
die                                  975.20 x 304.64 um      2,141.76 x 1,860.48 um
power, workload (estimate)           7.36 mW                 107.1 mW
===================================  ======================  ======================

The top's worst path at ss is now a crossbar register into ``u_quad3``:

::

    u_crossbar.agg_coarse[582]$_DFF_P_  ->  u_quad3    slack +0.2807 (sign-off)

``make r3-checks`` passed: both spare reports (420 spares in the partition
within 180 um of each type, 672 in the top within 160 um), ECO 2's access
trial with none of the partition's 420 spares shut in (release 2.1's
partition refused with three), and the 7 own checks with every broken input
refused. The own checks' figures are listed below.

==================================  ==================================
Check                               Result
==================================  ==================================
flat timing, func at ss             setup +0.282 ns, hold +0.419 ns
flat timing, func at ff             setup +2.323 ns, hold +0.154 ns
flat timing, shift at ss and ff     hold +0.419 and +0.111 ns
targets                             9 of 9: utilization 54.4%,
                                    ratio 1.151, plain channel
                                    10.1 um, insertion 4.056 ns,
                                    skew 0.432 ns, taps 0.059 ns,
                                    hold buffers 0.01% and 2.00%
scan shift                          19 of 19 chain segments intact
four-state reset                    158 of 158 control outputs known
==================================  ==================================

The hand-off of release 3.0 was built (33 files, its SDC check passing and
refusing its four broken inputs), and ``make handoff-timing`` gave 10 of 10
figures within 0.0 ps of sign-off's timing of the hand-off views.
Three of the top's spare flops were resized at placement, before the
clock tree, and none after it; the spare report names them.

Flow against sign-off
=====================

Hold lies within 2 ps in every mode and corner, and setup in the shift mode
too. Setup in the func mode reads worse in the flow, by up to 91 ps at the
partition (ss) and 149 ps at the top (ss), for two causes. The flow times
the partition's scan outputs in the func mode (+0.207 ns), which sign-off
leaves to the scan check. At the top, the flow's reference for the port
budgets is a spare flip-flop (``spare_12_sdfrtp_1_0``), whose clock comes
before sign-off's reference, so the output paths to ``vnr_*`` read +0.132
ns. The aggressor path, which both time the same way, reads +0.2809 ns in
the flow and +0.2807 ns in sign-off.

Not run
=======

The release run, ``make signoff`` from a clean checkout of the release
commit, follows as run r45.
