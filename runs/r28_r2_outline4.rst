=================================
r28 Release 2.0, outline 4 (kept)
=================================

Outline 4 keeps the 180 um spine of outline 3 and returns the column channels
to 40 um, which brings the die width back to 2,141.76 um and the partition
back to 965.54 x 304.64 um. Its height comes from the row channels and the
bands. Bands of 160 um with 30 um row channels would have made the die
2,141.76 x 1,865.92 um (3,996,353 um2), over the goal of 3,988,000 um2, so
the first trial took 158 um bands. Every trial has a die of
2,141.76 x 1,860.48 um (3,984,702 um2) and 11 um H-tree jogs (run r27). Four
trials ran on it, and T8 is the outline taken, at commit cd45944. The outline
of each trial is listed below.

================================  ================  ================  ================  ================
Part or setting                   T5                T6                T7                T8
================================  ================  ================  ================  ================
strips (um)                       30                30                30                30
column channels (um)              40                40                40                40
row channels (um)                 30                30                26                26
spine (um)                        180               180               180               180
bands (um)                        158               158               160               160
partition pins                    ``vic_*`` and     as T5             as T5             release 1.0's
                                  ``out_*`` at the                                      slices at
                                  spine end                                             1.84 um
placement regions                 none              input and output  none              none
                                                    registers in the
                                                    spine gaps
================================  ================  ================  ================  ================

Global routing gave the figures below. T5 to T7 stopped with congestion. For
T8 the first route is given, with the route after the repair that follows it
in brackets. The router's own summary lines are kept in
``tools/global_route_r2.rst``.

================================  ================  ================  ================  ================
Figure                            T5                T6                T7                T8
================================  ================  ================  ================  ================
share of the die over capacity    16%               19%               17%               19% (19%)
worst place, share of capacity    200% at           641% at           216% at           142% at
                                  (1,159.2, 276.0)  (1,159.2, 276.0)  (1,159.2, 262.2)  (1,600.8, 469.2)
                                                                                        (196% at
                                                                                        (27.6, 1,021.2))
gcell edges short of tracks       114               3,683             228               0 (0)
nets and tracks across the        1,139 and 1,187   1,408 and 1,186   823 and 876       none short
tightest edge
================================  ================  ================  ================  ================

The placed databases of T5 to T7 were overwritten by the trials after them,
so their worst paths at placement and their pictures are not kept.

T5 to T7
========

In T5 the overflow sat at the junction of the spine and the south band,
beside ``u_quad3``'s group of ``vic_*`` and ``out_*`` pins at the spine end.
T6 held the input and output registers in the spine gaps by placement
regions, and the junction became far worse, with 1,408 nets crossing the
band's edge east of the spine where 1,186 tracks cross it. The regions were
taken out again. T7 gave the bands their 160 um back from the row channels,
and the worst place stayed at the corner where the same pin group meets the
spine (216%).

The spine-end pin group put 144 pins of each partition at the corner where
the spine's 430 buses reach the band. T8 therefore returned to release 1.0's
pin order, four channel slices side by side at 1.84 um, with the partition
outline of release 2.0.

T8
==

Global routing of T8 finished without a short edge. The tightest place
after repair lies in the west strip beside the AHB-Lite pins, and no edge
there is short of tracks. Placement had 25,376 top cells of 221,102 um2, and
the worst paths at placement (ideal clocks, estimated parasitics, ss) are
listed below. Every path met its constraint, and the worst hold slack was
+0.36 ns.

=============================================  ===============================  ===========
Start                                          End                              Slack (ns)
=============================================  ===============================  ===========
``u_crossbar.agg_coarse[341]``                 ``u_quad2/agg_coarse[21]``       +0.63
``u_crossbar.agg_coarse[340]``                 ``u_quad2/agg_coarse[20]``       +0.75
``u_crossbar.agg_coarse[381]``                 ``u_quad2/agg_coarse[61]``       +0.76
``u_crossbar.agg_coarse[382]``                 ``u_quad2/agg_coarse[62]``       +0.79
``u_config_engine.response_rdata[4]``          ``ahb_hrdata[28]``               +0.87
=============================================  ===============================  ===========

At global route, after its repair and with propagated clocks, setup slack
was -1.129 ns at ss (TNS -8.279 ns) and hold slack -0.020 ns at ff. Among
the failing paths were the max-delay path from
``u_config_engine.response_rdata`` to ``ahb_hrdata[8]`` (-0.46 ns of its
3.5 ns, with a long wire of 0.201 pF and a 0.62 ns edge), ``rst_vec_n`` from
the north pin to ``u_quad2`` through about 25 repeaters (-0.55 ns), and an
``agg_coarse`` path into ``u_quad3`` (-0.01 ns). Release 1.0 had -0.255 ns
of setup slack and +0.041 ns of hold slack at the same stage. Detailed
routing ended without a violation, and the ECO stage after it repaired the
rest, as the table below shows.

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
setup WNS, ss (ns)                -0.396      +0.026
setup TNS, ss (ns)                -0.554      0.000
hold WNS, ss (ns)                 +0.281      +0.597
hold WNS, ff (ns)                 +0.043      +0.167
max slew violations               2           0
hold buffers added                            187
nets rerouted                                 383
================================  ==========  ==========

The flow's own timing of the routed top, with the kit's via resistances in
its extraction, is listed below. The top has 28,748 cells of 250,697 um2,
975 of them hold buffers (2.13% of cell area).

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   ss      +0.024      +0.598
func   ff      +2.342      +0.172
shift  ss      +12.271     +0.555
shift  ff      +23.555     +0.122
=====  ======  ==========  ==========

The partition of release 2.0 is 965.54 x 304.64 um with 12,029 cells at 54.2%
utilization. Its own routed timing gives +0.496 ns of setup slack at ss and
+0.271 ns and +0.143 ns of hold slack at ss and ff.

The placement and the routed top are shown below, drawn by
``flow/top/picture.py`` from the placed DEF and by
``flow/top/layout_picture.py`` from the GDS, each 600 pixels wide.

.. image:: images/r28_t8_place.png
   :width: 600

.. image:: images/r28_t8_final.png
   :width: 600

Not part of this record: sign-off of either level of release 2.0, flat timing
across both levels, static IR drop, and the project's target and floorplan
checks on the top. The figures above are the flow's own.
