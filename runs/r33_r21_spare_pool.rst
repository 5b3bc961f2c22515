=============================================
r33 Release 2.1, the partition's spare pool
=============================================

Release 2.1 adds spare cell groups to release 2.0's partition and top
(specification, section 8.4). This run placed and routed the partition with
eight pools and repair settings, T1 to T8, to fit the pool into the
utilization band of 53.5% to 54.5%. Release 2.0's partition routes at
54.23%, which leaves 752 um2 for the pool. Every trial keeps release 2.0's
outline, pins and power grid, is extracted by OpenROAD as sign-off extracts
it, and was run on 2026-12-24 with ``THREADS=4`` or ``8`` from the working
tree, before the commit that holds release 2.1. The figures are the flow's,
after the routed ECO stage (``reports/6_4_eco.rpt``), at ss.

Trials
======

The trials are listed below. "Slack back" gives the slack beyond the setup
target back for area in every setup repair (``setup_slack_for_area`` of the
settings, which ``tools/pnr_stage.tcl`` hands to the layout tool), and
"failing paths" sizes only the cells of failing paths after the clock tree,
an option of the layout tool that sized no cell in T6 and T7. T8, release
2.1's layout, therefore leaves setup repair out of the clock tree stage and
keeps to OpenROAD's commands there. It is not byte for byte T7, since the
skipped repair still prepared the design, but lands within 0.02 points.

=====  ======  =====  ===========================  =========  ===================  ===========  =======
Trial  Groups  Reach  Gates a group                Pool um2   Repairs              Utilization  Setup
=====  ======  =====  ===========================  =========  ===================  ===========  =======
T1     27      75     12, two inverters, NAND2     2,835      slack back, margin   54.84%       +0.569
                      and NOR2, one of others                 0.15
T2     27      75     17, weighted to ECO 2        3,343      slack back           55.58%       +0.493
T3     14      105    25, weighted to ECO 2        2,207      slack back, margin   54.56%       +0.455
                                                              0.20
T4     14      105    25, plain flops              2,119      slack back           54.72%       +0.659
T5     8       160    42, weighted to ECO 2        1,832      failing paths        54.80%       +0.649
T6     8       160    42, weighted to ECO 2        1,832      slack back, failing  54.51%       +0.563
                                                              paths
T7     8       160    40, ECO 2's counts and 3%    1,772      as T6                54.34%       +0.627
                      to 17% more
T8     8       160    as T7                        1,772      slack back, no       54.36%       +0.484
                                                              setup repair at the
                                                              tree
=====  ======  =====  ===========================  =========  ===================  ===========  =======

The partition's own cells came out between 146,050 and 148,200 um2 in
these trials, against 147,316 um2 in release 2.0. The spread does not follow
the pool's size. It comes from the repairs before routing, which size every
cell of the partition together and took 1.0%
of the area at placement and 0.7% after the tree in release 2.0, and from
the tree builder's leaf buffers, which varied from 79 to 383 with the same
settings. A cell type in every group, the flip-flop above all at 31.3 um2,
costs as many copies as there are groups, so the reach, which sets the
number of groups, sets a floor on the pool's area.

T6 gives the slack back at placement and sizes only failing paths after the
tree. The repair on global routes then closes the rest on better wires. T6
sized 924 cells at placement, none after the tree and 908 on global routes,
where release 2.0's two repairs before routing sized 4,129. T7 keeps T6's
repairs and trims the groups to ECO 2's need (section 8.4), with 3% more
NAND2 and inverters than ECO 2 takes and 7% to 17% more AOI21, OAI21 and
NOR2.
ECO 2 maps onto T7's pool with 272 gates, the farthest 211 um from the pins
that it joins.

The release figures of T8 are below, against release 2.0's routed partition.

=============================  ===========  ===========
Figure                         Release 2.0  T8
=============================  ===========  ===========
utilization                    54.23%       54.36%
cell area without spares       147,316      145,900
spare cells                    0            336, 1,772 um2
setup slack at ss              +0.508       +0.484
hold slack at ss, ff           +0.262,      +0.266,
                               +0.143       +0.148
clock tree buffers             237          115
=============================  ===========  ===========

Release 2.0's setup figure is the layout tool's extraction, 0.24 ns under
sign-off's, and T7's is OpenROAD's, as sign-off extracts.

Pictures
========

Each picture shows the routed partition with registers in blue, other cells
in grey and the spare groups in red, drawn larger than life
(``flow/r21/spare_picture.py``).

.. image:: images/r33_t1.png
.. image:: images/r33_t3.png
.. image:: images/r33_t6.png
.. image:: images/r33_t8.png

T2, T4, T5 and T7 are in ``images/r33_t2.png``, ``r33_t4.png``,
``r33_t5.png`` and ``r33_t7.png``. The earlier passes of T3 and T5 with the other margin were
overwritten and are not kept.

Not checked
===========

The trials were judged on the flow's figures. T7 went through sign-off once,
in which every check passed but the record of figures, which had no row yet
for release 2.1. Only T8 went on to the sign-off of run r34.
