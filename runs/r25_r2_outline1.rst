========================================
r25 Release 2.0, outline 1 (not kept)
========================================

Outline 1, the first of release 2.0, was release 1.0's floorplan with every
part narrowed, around the release 2.0 partition of 965.54 x 304.64 um.
Three trials ran on it with release 1.1's sources, and each stopped at global
routing with congestion. The outline of each trial is listed below.

================================  ===================  ===================  ===================
Part or setting                   T1                   T1b                  T2
================================  ===================  ===================  ===================
strips (um)                       30                   30                   30
column and row channels (um)      40                   40                   40
spine (um)                        180                  180                  180
bands (um)                        140                  140                  150
die (um)                          2,141.76 x 1,833.28  2,141.76 x 1,833.28  2,141.76 x 1,855.04
die area (um2)                    3,926,446            3,926,446            3,973,050
soft blockages beyond release     none                 spine between the    as T1b, and both
1.0's                                                  partitions           strips
partition pins                    release 1.0's        release 1.0's        ``vic_*`` and
                                  slices               slices               ``out_*`` at the
                                                                            spine end, 1.38 um
================================  ===================  ===================  ===================

T2's floorplan report was overwritten, so its die height is derived from its
parts. Their sum of 1,842.2 um rounds up to a core of 1,844.16 um (339 row
pairs), and the die is 1,855.04 um tall.

Global routing gave the figures below. The router's own summary lines are
kept in ``tools/global_route_r2.rst``.

====================================  ====================  ====================  ====================
Figure                                T1                    T1b                   T2
====================================  ====================  ====================  ====================
share of the die over capacity        22%                   25%                   18%
worst place, share of capacity        416% at               292% at               187% at
                                      (1,159.2, 276.0)      (2,083.8, 1,352.4)    (1,159.2, 248.4)
gcell edges short of tracks           2,334                 1,119                 243
nets and tracks across the worst      799 nets, 742 tracks  711 nets, 673 tracks  1,098 nets, 1,107
edge                                  (south partition      (east end of the      tracks (south band
                                      row)                  south band)           east of the spine)
====================================  ====================  ====================  ====================

The placed databases of these trials were overwritten by the trials after
them, so their worst paths at placement and their pictures are not kept.
At placement T1 had 25,080 top cells of 220,635 um2.

T1
==

The picture of T1's placement showed the spine between the south partitions,
and between the north partitions, densely filled with cells, and the bands
spread thinly. The worst place lies in the spine gap beside ``u_quad3``. A
count of the cells in the south gap, on the database before global routing,
found 928 crossbar gates (fed by the select words and the input register and
driving the crossbar register), 501 repair buffers, 384 output port buffers
and 127 output register flops. Only the 384 output nets need to cross that
gap. T1b closed the spine between the partitions, at both ends, to logic by
a soft blockage.

T1b
===

With the gaps closed, the picture showed the bands full across the die and
both 30 um strips filled with logic. The worst place moved to the east strip
beside ``u_table3``. At the east end of the south band 703 nets crossed, by
their real drivers:

======================================================  ======
Driver                                                  Nets
======================================================  ======
crossbar multiplexer gates                              237
input register (gather)                                 157
crossbar register, placed away from its partition pins  103
select words                                            52
output register, placed near ``u_quad3``'s ``out_*``    49
partition outputs                                       45
======================================================  ======

T2 closed the strips to logic like the middle channels, raised the bands to
150 um, and moved the ``vic_*`` and ``out_*`` pins of every channel slice to
the partition's spine end at a 1.38 um pitch, so that their wires would not
run along the band.

T2
==

Overflow fell to 243 edges, concentrated in horizontal tracks of the south
band beside the spine's east edge (x 1,100 to 1,200 um, y 300 to 450 um). No
picture of T2 is kept. Across x 1,161 to 1,260 um the crossing nets were 116
of the output register, 98 of the gather, 85 partition outputs, 83 of other
logic and 22 of ``scan_en``.

The junction of the spine and the south band was still the limit at 150 um.
Bands of 160 um with the rest of outline 1 would have made the die
2,141.76 x 1,876.80 um (4,019,655 um2), over the goal of 3,988,000 um2, so
outline 2 (run r26) raised the bands to 160 um and narrowed the spine to
160 um.
