=======================================================
r35 ECO 2 in metal on release 2.1's partition, not met
=======================================================

ECO 2 gives slot 2v+1 a gap of 12 fine steps (specification, section 2.7).
Release 2.2 is to make it in metal alone on release 2.1's routed partition
(run r34): no cell added, removed, moved or resized, met4 and via3
unchanged, and every other net keeping its wiring. This run built the flow
of ``flow/eco2/`` and tried six ways to route the change. None gave a
layout that meets those terms and sign-off, so release 2.2 was not made.
The runs were made on 2026-12-24 with ``THREADS=4`` from the working tree.

Mapping
=======

``flow/eco2/map.py`` finds the changed registers by simulating the next
state of every register of release 2.1's netlist and of the patched RTL
synthesized on the pool's cell types: the 40 time bits of slot 2v+1
(``out_coarse[5:9]`` and ``out_fine[5:9]`` of each channel's reorder
stage). It rebuilds their logic from 272 spare gates on top of 101 old nets
that already compute a needed function, and joins each gate to the nearest
free spare, working back from the registers. A trial route on release 2.1's
wires first leaves out the spares whose pins the held wires shut in, 5 of
them, which leaves 315 usable gates of the types ECO 2 takes. ECO 2 used 272
of them (87%), 93 of 94 NAND2 and 31 of 32 inverters, the farthest 244 um
from the pins it joins. The netlist with the edits is proved equal to the
patched RTL, and release 2.1's netlist is refused against it.

Routing
=======

The six ways are listed below. Each routes the 421 changed nets on met1 to
met3 after the edits, with every held net turned into special wiring, and
splices the routed nets into the edited DEF.

=====  ==============================================  ==========  ====================================
Try    Nets that may move                              Violations  Outcome
=====  ==============================================  ==========  ====================================
1      none (the layout tool's router)                 6,342       router stopped after its first round
2      none (OpenROAD's router, 28 minutes)            2,324       stopped by the time-out at iteration
                                                                   23
3      nets within 20 um of a used spare, on met1 to   2,824       585 nets moved
       met3
4      every net without met4, on met1 to met3         163         46 nets pushed onto met4
5      every net, met4 too                             0           542 nets changed met4 or via3, so
                                                                   the splice refused the layout
6      every net but the clocks, met4 allowed          0           1,187 other nets moved; timed and
       (relaxed, to time the change)                               signed off below
=====  ==============================================  ==========  ====================================

The violations lie inside the spare groups, worst in group 2. A group
stands in three rows of 30 um, and release 2.1 routed its neighbours' nets
over it while every spare output was open, so the held wires leave few
tracks to the gates' pins once most of a group is used.

Timing of the relaxed layout
============================

Try 6 was taken through extraction, views and sign-off (``--only
frozen,equiv,routing,antenna,slack,electrical``). Antenna, equivalence and
routing passed. The frozen check kept base layers, ports, pins, pin order,
outline and clock tree, and failed on met4 (690 changes) and via3 (678).
Setup failed by 7.024 ns at ss on 40 of 5,180 endpoints (TNS -201.2 ns), and
292 slew and 53 capacitance limits were missed, up to 3.83 ns at
``spare_04_nor2_1_3/Y`` with 135 fF.

====== ============================  ===========================
Corner Setup, release 2.1 to try 6   Hold, release 2.1 to try 6
====== ============================  ===========================
ss     +0.455 to -7.024 ns           +0.292 to +0.301 ns
tt     +3.063 to +2.933 ns           +0.195 to +0.194 ns
ff     +3.279 to +3.281 ns           +0.100 to +0.096 ns
====== ============================  ===========================

The worst path runs from ``g_channel[2]...pending_time[2]`` to
``out_fine[9]`` through 16 spare gates of size 1, which alternate between
groups 6 and 2, about 150 um apart, at 1.3 to 2 ns a hop. No nearer spare of
the type is free, and the pool holds only 8 buffers, so another choice of
spares does not mend it.

The layer comparison of try 6's GDS with release 2.1's
(``flow/eco2/compare_masks.py``) lists mcon 38.9 um2, met1 2,515.6, via
142.5, met2 3,612.1, via2 162.3, met3 5,955.4, via3 115.0 and met4 7,863.6.
li1 and every base layer are unchanged.

.. image:: images/r35_eco2_relaxed.png

The picture shows try 6, with the used spares in red, the wires of the
changed nets in blue and the other nets that moved in orange. The four
channels' reorder stages lie near the pin edge at the bottom, and each
draws on the groups of both rows above it.

Cause and next step
===================

The pool meets its stated reach and holds ECO 2's counts, but not where
and how ECO 2 needs them. Each channel's change takes about 68 gates near
its reorder stage, where two groups hold 36 gates of its types each, so
the last gates come from groups 150 um and more away and form chains of
long hops. The groups
are packed tight and routed over, so most of a group cannot be reached
with the other wires held. A pool for this change needs more capacity near
each reorder stage, tracks kept free over the groups when the partition is
routed, and stronger gates or more buffers on the long hops, within the
partition's utilization band, which release 2.1's pool already fills to
54.36%. A mapping that takes more of the old logic (the +8 sum and compare
are close to the +12 ones) would need fewer spares. Release 2.1 is not
changed by this run.

Not checked
===========

The top of release 2.2, its hand-off and the own checks were not run, since
the partition was not made.
