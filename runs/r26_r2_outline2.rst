========================================
r26 Release 2.0, outline 2 (not kept)
========================================

Outline 2 raised the bands to 160 um and took the height that they cost out
of the width by narrowing the spine to 160 um. It kept the soft blockages of
run r25's trial T2 and the ``vic_*`` and ``out_*`` pins at the partition's
spine end. This trial is T3, and its outline is listed below.

================================  ===================
Part                              T3
================================  ===================
strips (um)                       30
column and row channels (um)      40
spine (um)                        160
bands (um)                        160
partition (um)                    965.54 x 304.64
die (um)                          2,121.52 x 1,876.80
die area (um2)                    3,981,669
================================  ===================

Global routing stopped with congestion, with the figures below. The router's
own summary lines are kept in ``tools/global_route_r2.rst``.

====================================  ==========================
Figure                                T3
====================================  ==========================
share of the die over capacity        16%
worst place, share of capacity        204% at (952.2, 0.0)
gcell edges short of tracks           21
====================================  ==========================

All 21 short edges lie at the south pin row, where the spine meets the die
edge. The row holds the 384 ``vnr_*`` pins at 0.46 um, alternating met2 and
met4, which need 176.6 um and do not fit in 160 um. The junction of the
spine and the bands was clear at 160 um.

Placement had 25,099 top cells of 219,712 um2, and the worst paths at
placement (ideal clocks, estimated parasitics, ss) are listed below. Every
path met its constraint. The worst hold slack was +0.03 ns, on the removal
path from ``rst_vec_n`` to a crossbar select register.

=============================================  ===============================  ===========
Start                                          End                              Slack (ns)
=============================================  ===============================  ===========
``u_crossbar.agg_coarse[346]``                 ``u_quad2/agg_coarse[26]``       +0.79
``u_crossbar.agg_coarse[486]``                 ``u_quad3/agg_coarse[6]``        +0.79
``u_crossbar.agg_coarse[392]``                 ``u_quad2/agg_coarse[72]``       +0.84
``u_crossbar.agg_coarse[15]``                  ``u_quad0/agg_coarse[15]``       +0.85
``u_config_engine.response_rdata[2]``          ``ahb_hrdata[10]``               +1.09
=============================================  ===============================  ===========

The placement is shown below. It was drawn by ``flow/top/picture.py`` from
the trial's placed DEF at a width of 600 pixels.

.. image:: images/r26_t3_place.png
   :width: 600

The spine cannot be narrower than its south pin row, so outline 3 (run r27)
gave it back its 180 um and took the same 20 um out of the column channels,
which went from 40 um to 30 um, with the row channels at 30 um as well.
