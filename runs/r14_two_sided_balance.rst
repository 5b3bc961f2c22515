==================================================
r14 Clock balance in both directions, two outlines
==================================================

The top's clock tree stage (commit c170ca3) now does three things
differently, each aimed at a cause that run r13 found:

* The tree builder is given the clock buffers in all sizes, so that it
  keeps to one family for any outline.
* The registers of a clock gate are gathered in groups within 150 um of a
  leaf buffer, the first group around the gate and the others from the
  west, so that no group spans more than 300 um.
* When the top's sinks come out later than the partitions' registers, each
  of the four taps gets the same delay buffers after its tap buffer, until
  the mean arrivals meet within half a buffer. A step that overshoots by
  more than it closes is taken back.

Steps tried on the way, each at the clock tree stage of the r08 outline:

==========================================  ==========  ==========  =========
Change                                      Top late    Top spread  Slew at
                                            by (ns)     (ns)        register
==========================================  ==========  ==========  =========
none (r13)                                  0.713       0.480       0.57 ns
clkbuf_8 and clkbuf_16 only                 0.234       0.445       0.57 ns
and register groups within reach            0.582       0.313       0.23 ns
gate outputs given their own trees          0.511       2.103       0.18 ns
builder's clones of the gates               0.169       0.304       1.02 ns
==========================================  ==========  ==========  =========

Own trees behind the gates were not balanced with one another, and the
builder's clones left one group with a 1.02 ns edge, so neither was kept.
A first version of the tap delay took a long delay cell for the coarse
step, which added 1.07 ns at once; the taps now take clock buffers only.
With clkbuf_8 and clkbuf_16 alone, the reshaped top passed but with 0.403 ns
of skew within the top and +0.030 ns of flat hold at ff, so the whole
family is named.

Both outlines were then built to GDS and given the own checks:

==========================================  ============  ============
Figure                                      r08 outline   r11 outline
==========================================  ============  ============
Top sinks early by, before balance          +0.038 ns     -0.563 ns
Delay buffers at the top root / each tap    0 / 0         0 / 3
Insertion delay, ss                         3.974 ns      4.449 ns
Skew within an instance                     0.454 ns      0.307 ns
Skew across the block                       0.454 ns      0.327 ns
Tap arrivals                                0.015 ns      0.011 ns
Flat setup, func, ss                        +0.538 ns     +0.537 ns
Flat hold, func, ss / ff                    +0.397 /      +0.195 /
                                            +0.086 ns     +0.052 ns
Top hold buffers                            1.00%         1.43%
==========================================  ============  ============

Both pass flat timing in both modes at ss and ff, and every clock target.
The r08 outline fails only its utilization (51.8%), as its settings make
it. The tree builder still gives trees 0.5 ns apart in latency for the two
outlines, and the reshaped top pays for its later tree with 0.6 ns more
insertion than in r12 and a thinner hold margin at ff, which derates at
5% of the longer latency. A shorter tree for the top's own sinks is the
next improvement.

A follow-up (commit bae5ada) builds the top's tree on clusters of up to 30
registers within 120 um, with edges held to 0.25 ns at ss. The builder's own
clusters of about 17 registers had given eight levels of clkbuf_16 between
the top's root and its registers. Both outlines were built again with it and
with the ECO stage of run r16 (commit bbe2c26):

==========================================  ============  ============
Figure                                      r08 outline   r11 outline
==========================================  ============  ============
Top sinks early by, before balance          -0.334 ns     -0.268 ns
Delay buffers at each tap                   1             1
Insertion delay, ss                         4.177 ns      4.111 ns
Skew within an instance                     0.297 ns      0.381 ns
Skew across the block                       0.297 ns      0.381 ns
Tap arrivals                                0.015 ns      0.010 ns
Flat setup, func, ss                        +0.670 ns     +0.431 ns
Flat hold, ff (worst mode)                  +0.070 ns     +0.153 ns
Top hold buffers                            1.75%         1.59%
==========================================  ============  ============

The r11 outline's figures are those of run r17.

