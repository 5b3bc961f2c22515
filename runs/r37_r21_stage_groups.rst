================================================
r37 Release 2.1, the partition's revised pool
================================================

Release 2.1's first pool (runs r33 and r34, commit 0b40fb8) could not carry
ECO 2 in metal alone (run r35): each channel's reorder stage drew 68 gates
from grid groups 100 um and more away. This run revised the partition's
pool (specification, section 8.4): a stage group at the centre of each
channel's reorder stage, sized for one channel of ECO 2, and four small
grid groups above the band of 100 um along the pin edge, at a reach of
180 um. The top's pool is unchanged. Every trial keeps release 2.0's
outline, pins and power grid, runs release 2.1's stages from global
placement on, and was made on 2026-12-24 with ``THREADS=8`` from the
working tree. Utilization is that of ``scripts/check_targets.py`` on the
routed DEF. ECO 2's route on each trial is run r38.

Trials
======

"Blocked" means routing blockages on met2 and met3 over each run of a stage
group's gates, from placement to routing, to keep tracks free for a later
change. "Failing paths" means every setup repair sizes only the cells of
failing paths (``setup_repair_failing_only``); without it, the repairs size
every cell together.

=====  ======  =====  ===========  ======  =======  =======  ===========  =========  =========
Trial  Stage   Grid   Ties in a    Margin  Failing  Blocked  Utilization  Setup, ss  Tie nets
       group   group  stage group  (ns)    paths                                     on met4
=====  ======  =====  ===========  ======  =======  =======  ===========  =========  =========
S1     77      15     one a row    0.30    no       yes      54.4         +0.539     -
S2     82      15     one a row    0.30    no       yes      54.54%       +0.525     -
S3     82      15     one a row    0.20    no       yes      54.91%       +0.447     -
S4     86      15     one a row    0.30    yes      yes      54.42%       +0.467     5
S5     86      15     every 10     0.30    yes      yes      54.68%       +0.335     2
S6     86      15     every 10     0.15    yes      yes      54.60%       +0.341     3
S7     84      10     every 12     0.10    yes      yes      54.51%       +0.301     11
S8     84      10     every 12     0.10    yes      no       54.12%       +0.279     0
S9     84      10     every 12     0.30    yes      no       54.24%       +0.417     0
=====  ======  =====  ===========  ======  =======  =======  ===========  =========  =========

The cell counts are gates, without ties and flip-flop. S1's utilization is
the flow's report, rounded to 0.1 point; the others are
``check_targets.py``'s. A dash marks a figure that was not taken.

S2 sized every cell together at placement and on global routes, for 1.3% of
the area, and came out over the band; a lower margin (S3) did not shrink
that repair. Sizing only the cells of failing paths (S4) took 0.6% on
global routes, for the 62 endpoints that failed there, and the rest of the
spread between trials comes from the placement, which every change of the
pool moves.

The blockages kept the neighbours' nets off the stage groups, but the tie
nets, held to met1 inside the blocked runs, climbed to met4 through the
gaps left for the power straps' via stacks, and a change that uses one of
their spares must lay that tie net anew, met4 included. Shorter tie nets (a
tie cell every 10 or 12 cells, S5 to S7) did not cure it. S8 dropped the
blockages: no tie net reaches met4, and ECO 2 routed on it with every other
wire held and no violation (run r38), so the blockages were not needed.

S8's setup margin of 0.10 ns saved about 0.1 point of utilization, but the
setup of the aggressor inputs in the partition's timing view grew from 8.41
to 8.55 ns, and the release 2.1 top then missed setup by 0.358 ns at ss on
16 paths from the crossbar into partition 2 (``agg_coarse``). S9, release
2.1's layout, keeps release 2.0's margin of 0.30 ns and the failing-paths
repair: the aggressor inputs' setup is 8.41 ns, against 8.46 ns in the
first pool's layout.

Release figures
===============

The figures below are S9's, from the flow, against the first pool's layout
(run r34).

=============================  ===============  ===============
Figure                         First pool       S9
=============================  ===============  ===============
utilization                    54.36%           54.24%
spare cells                    336, 1,772 um2   424, 2,122 um2
groups                         8 grid           4 stage, 4 grid
reach                          160 um           180 um, farthest
                                                176.1 um (XNOR2)
setup slack at ss              +0.455           +0.417
hold slack at ss, ff, worst    +0.292, +0.100   +0.299, +0.136
of modes
=============================  ===============  ===============

.. image:: images/r37_pool.png

The picture (``flow/r21/spare_picture.py``) shows S9's partition with its
registers in blue and its spares in red: the four stage groups at the pin
edge, each on its channel's reorder stage, and the four grid groups above.
Pictures of S1 to S8 were not kept; each trial's layout was overwritten by
the next.

Sign-off
========

S9 and the release 2.1 top laid out on its views were signed off from the
working tree with ``--record``, which writes their main figures into
``runs/signoff.csv`` in place of the first pool's (the record check is then
not applicable):

::

    SIGNOFF PASS xtc_quad_r21: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS xtc_top_r21: 31 passed; not applicable: rebuilt, faults, record

Partition setup +0.418 ns and hold +0.136 ns, top setup +0.297 ns and hold
+0.089 ns, worst of modes and corners. A first run of the top, started
beside the partition's, found no partition report and failed its levels,
lvs, drc, power and ir checks on that alone; it was run again once the
partition's had ended. The own checks and the hand-off are in the release
run r39.
