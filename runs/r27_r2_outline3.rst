========================================
r27 Release 2.0, outline 3 (not kept)
========================================

Outline 3 gave the spine back its 180 um and kept the die width of outline 2
by narrowing the column and row channels to 30 um. With the spine edge
970.76 um from the die edge, the partition that ends within 30 um of the die
edge came out one row pair taller. The ``vic_*`` and ``out_*`` pins stayed at
the partition's spine end. This trial is T4, and its outline is listed below.

================================  ===================
Part                              T4
================================  ===================
strips (um)                       30
column and row channels (um)      30
spine (um)                        180
bands (um)                        160
partition (um)                    948.06 x 310.08
channel at the die edge (um)      22.54
die (um)                          2,121.52 x 1,876.80
die area (um2)                    3,981,669
================================  ===================

The trial stopped in the H-tree stage, before global routing, so it has no
congestion figures. The H-tree script refused the east branch buffer:

.. code-block:: text

   jog of clk_vec_htree_east/A to its track is 0.24 um

With the jog set to 3.0 um the same buffer was 0.68 um from its track, and
with 3.5 um it was 0.24 um. In both cases a tap cell took the place that
mirrors the west branch buffer, and the east buffer moved along its row
towards its track, leaving a jog under the 1 um minimum of met3.

Placement had 25,199 top cells of 219,746 um2, and the worst paths at
placement (ideal clocks, estimated parasitics, ss) are listed below. Every
path met its constraint, and the worst hold slack was +0.34 ns.

=============================================  ===============================  ===========
Start                                          End                              Slack (ns)
=============================================  ===============================  ===========
``u_crossbar.agg_coarse[17]``                  ``u_quad0/agg_coarse[17]``       +0.22
``u_crossbar.agg_coarse[164]``                 ``u_quad1/agg_coarse[4]``        +0.33
``u_crossbar.agg_coarse[160]``                 ``u_quad1/agg_coarse[0]``        +0.41
``u_crossbar.agg_coarse[527]``                 ``u_quad3/agg_coarse[47]``       +0.42
``u_config_engine.response_rdata[5]``          ``ahb_hrdata[5]``                +0.58
=============================================  ===============================  ===========

The placement is shown below. It was drawn by ``flow/top/picture.py`` from
the trial's placed DEF at a width of 600 pixels.

.. image:: images/r27_t4_place.png
   :width: 600

A buffer whose place a tap cell takes moves by up to its own width and a tap,
9.2 um and 0.46 um, so outline 4 (run r28) set the jog to 11 um, which keeps
every jog over the minimum wherever the taps fall. Outline 4 also returned
the column channels to 40 um. The outline of this trial is only 0.08% smaller
than outline 4 (3,984,702 um2), because the narrower die makes the partition
taller.
