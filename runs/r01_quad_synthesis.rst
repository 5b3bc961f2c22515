========================================
r01 Partition trial synthesis (xtc_quad)
========================================

The partition was synthesized at the slow corner with a 12.5 ns clock and the
aggressor ports arriving 1.5 ns after the edge. The first version counted
the seven window compares of each slot and used the count to select the
weight. Its path into the table-address register (n+3) missed by 1.06 ns in
the timing report.

The window stage now sorts the seven window sums one stage earlier. Against
sorted sums the compares of each aggressor form a thermometer code that
decodes directly to a one-hot weight select, and the bucket is still the
exact count for any edge values. The sort costs about 1,100 cells.

The table below gives the trial at each accepted value of AGGRESSORS.

==========  ======  =========  ==========  ====================
AGGRESSORS  Cells   Registers  Area (um2)  n+3 slack (ns)
==========  ======  =========  ==========  ====================
8           10,586  2,442      120,805     +0.81
7           9,812   2,250      110,928     +0.50
6           9,002   2,054      101,157     +1.39
==========  ======  =========  ==========  ====================

AGGRESSORS = 8 gives the count nearest the partition estimate of 13,000
cells, so it was kept. The worst path runs from ``agg_coarse`` through the
compare (4.3 ns), the one-hot select (5.9 ns), the negation (6.5 ns) and four
carry-save levels to 11.06 ns, against 11.87 ns required. Wires were not
placed in this run.
