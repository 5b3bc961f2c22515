==========================================
r13 The r08 outline rebuilt, and its cause
==========================================

To find why run r08 failed, its partition outline (core 993.60 x 293.76 um)
was rebuilt with the scripts of commit 5ea1b3f, in a scratch build folder
with a scratch copy of the partition settings. The failure came back to
the picosecond:

.. code-block:: text

   FAIL flat_timing_func_ss setup +0.171 ns (TNS 0.000), hold -0.165 ns (TNS -2.176), crossing setup +0.171 hold +1.030 negative slack
   FAIL flat_timing_func_ff setup +2.619 ns (TNS 0.000), hold -0.084 ns (TNS -0.588), crossing setup +4.276 hold +0.288 negative slack
   FAIL targets 5/8 partition utilization: 51.8 %; skew within an instance: 0.600 ns; skew across the block: 0.891 ns

The balance reads the partition's latency from its timing view at the slow
corner, and it read it correctly (3.662 ns, against 3.590 ns in r12). The
top's own tree was the part that moved. Its clock tree stage reported:

.. code-block:: text

   partition registers, slow, late           3.662 ns
   top sinks, slow, late                     4.353 ns
   top sinks early by, before               -0.713 ns
   delay buffers at the top root                 0

Delay at the top's root can only make the top later, so a top tree that
comes out after the partitions stays unbalanced. Two causes made it late:

* Left to pick its cells, the tree builder took the buf_1 family in r12
  (253 buffers, latency 2.53 to 2.70 ns below the root, 168 ps skew) and
  the clkbuf_1 family here, mostly clkbuf_4 (438 buffers, 3.21 to 3.63 ns,
  423 ps skew).
* The flow split the registers of each clock gate into a group near the
  gate and one group away from it. One away group of the crossbar selects
  spanned 550 um (x = 1,258 to 1,808 um), and its registers saw 0.57 ns
  edges, the latest arrivals of the top.

The tree is fixed in run r14.
