================================
r08 Widened partition (not kept)
================================

The channel check of run r07 found 31.28 um of empty die between the outer
short edge of every partition and the die edge, over the 30 um limit. The
partition is 999.12 um long, and the spine's edge lies 1,030.4 um from the
die edge.

The partition core was widened from 988.08 um to 993.60 um, which left
25.76 um at the die edge. The figures moved as the table shows.

=================================  ===========  ===========
Figure                             r07          r08
=================================  ===========  ===========
Plain channel                      31.3 um      25.8 um
Partition utilization              52.6%        51.8%
Top setup slack, func ss           +0.656 ns    +0.170 ns
Flat hold slack, func ss           +0.370 ns    -0.165 ns
Top hold buffers                   1.39%        3.12%
Skew within an instance            0.258 ns     0.600 ns
Skew across the block              0.258 ns     0.891 ns
=================================  ===========  ===========

The wider partition moved its pins and clock tap, and the top's tree came
out unbalanced, so hold and skew failed. There was not time to balance the
tree again before the hand-off, so the layout of r07 was rebuilt from the
committed scripts and kept, and the channel stands open in the pending list.
A next attempt should widen the partition together with a rebalance of the
top's sink tree against the new tap latency.
