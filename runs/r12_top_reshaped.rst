======================================
r12 Top with the reshaped partition
======================================

The top was rebuilt around the r11 partition at commit 5ea1b3f, with its
clock scripts unchanged from r09. The partitions are 16.32 um lower, so the
die fell by 32.64 um to 2,281.6 x 1,942.08 um (4,431,011 um2, under the
specification's 4,480,000 um2), and the plain channel at the die edge fell
from 31.3 um to 12.0 um.

The top's own tree came out 0.111 ns before the partitions' registers, and
one delay buffer at its root brought it 0.094 ns after them. All own checks
passed:

.. code-block:: text

   PASS flat_timing_func_ss setup +0.462 ns (TNS 0.000), hold +0.361 ns (TNS 0.000), crossing setup +0.473 hold +0.629
   PASS flat_timing_func_ff setup +2.482 ns (TNS 0.000), hold +0.086 ns (TNS 0.000), crossing setup +4.282 hold +0.135
   PASS targets 8/8

==========================================  ============  ============
Figure                                      r09           r12
==========================================  ============  ============
Die                                         2,281.6 x     2,281.6 x
                                            1,974.72 um   1,942.08 um
Plain channel, widest                       31.3 um       12.0 um
Insertion delay, ss                         3.96 ns       3.836 ns
Skew within an instance / across block      0.258 ns      0.208 / 0.209 ns
Tap arrivals                                within 1 ps   0.007 ns apart
Flat hold, func, ff                         +0.113 ns     +0.086 ns
Top hold buffers                            1.42%         1.05%
==========================================  ============  ============

The balance held here only because the top's tree came out early. Run r13
shows that with another partition outline it does not.
