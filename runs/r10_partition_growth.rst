==========================================
r10 Partition growth factor from run r06
==========================================

The specification's partition utilization of 54% is a value to reach, within
one row of the outline (53.5% to 54.5%, cells and taps over the rows). The
growth factor of 1.30 sized the r06 partition at 52.6%. It was derived again
from the routed r06 partition, in which the synthesized 119,993 um2 grew to
147,907 um2 of cells, and taps took 1.68% of the rows:

==========================================  ========
Step                                        Factor
==========================================  ========
scan twins                                  1.127
port, fanout and scan-enable buffers        1.058
clock tree and hold buffers                 1.034
all cells                                   1.233
with taps, at 54% of the rows               1.272
==========================================  ========

The floorplan now takes the tallest outline of whole row pairs whose core
at 54% is long enough to bring the partition within 30 um of the die edge
(section 8.1 of the specification). With 1.272 it chose 52 row pairs and a
core of 999.12 x 282.88 um. The settings of this run were not committed.

==========================================  ============  ============
Figure                                      r06           r10
==========================================  ============  ============
Core                                        988.08 x      999.12 x
                                            293.76 um     282.88 um
Cell area, routed                           147,907 um2   146,242 um2
Utilization, routed                         52.6%         53.4%
Setup slack, func, ss                       +0.800 ns     +0.651 ns
Hold slack, func, ff                        +0.157 ns     +0.156 ns
==========================================  ============  ============

The r06 slacks come from its sign-off run and the r10 slacks from the
flow's routed timing report. The lower outline took 1,500 um2 less clock tree and repair than r06, so the
partition came to 53.4%, just under the band. Run r11 derives the factor from
this outline.
