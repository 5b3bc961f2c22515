=================================
r11 Partition at 54% utilization
=================================

Run r10 missed the band by 0.1 point because its outline, 11 um lower and
11 um longer than r06's, needed less clock tree and repair. Its routed
figures give a growth factor of 1.219 for the cells, and with taps at 1.69%
of the rows, 1.258 at 54%. With that factor the floorplan chose 51 row pairs
and a core of 1,007.40 x 277.44 um (commit 5ea1b3f).

==========================================  ============  ============
Figure                                      r10           r11
==========================================  ============  ============
Die                                         1,010.16 x    1,018.44 x
                                            293.76 um     288.32 um
Die area                                    296,745 um2   293,637 um2
Cells, routed                               11,658        11,562
Cell area, routed                           146,242 um2   145,658 um2
Utilization, routed                         53.4%         53.8%
Setup slack, func, ss (flow)                +0.651 ns     +0.551 ns
Hold slack, func, ss / ff (flow)            +0.202 /      +0.324 /
                                            +0.156 ns     +0.157 ns
Hold slack, shift, ff (flow)                +0.156 ns     +0.104 ns
==========================================  ============  ============

The partition is 1,018.44 um long, so the plain channel between its outer
short edge and the die edge is 12.0 um, and its die area is under the
specification's 300,000 um2. The project's target check holds utilization
to 53.5% to 54.5% and refuses a copy of this partition with rows 2.5%
longer (52.5%).
