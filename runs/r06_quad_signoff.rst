=================================
r06 Partition sign-off (xtc_quad)
=================================

The sign-off command ran whole on the partition at commit f49a814, on the
layout that run r05 built, and recorded its figures in ``signoff.csv``.
The testbench reaches the partition where it stands in the top.

Between r03 and this run the testbench gained a read-back of every
configuration register and traffic that reaches every weight term. That
raised the mutants caught in the partition from 23 to at least 26 of 30,
and the mutant exclusion of the SRAM, which the partition does not hold,
was removed from its configuration.

The last lines of the report are given below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xtc_quad: 27 passed; not applicable: frozen, macros,
   rebuilt, levels, goals, faults, record

The figures of the run are listed below.

=======================================  ==========
Figure                                   Value
=======================================  ==========
Setup slack, func, ss                    +0.800 ns
Hold slack, func, ss / ff                +0.294 / +0.157 ns
Hold slack, shift, ff                    +0.135 ns
Clock latency (mean) / skew              1.734 / 0.108 ns
Port register skew                       0.062 ns
Clock slew at tt                         109 ps
Utilization                              52.6%
Power, workload at 12.5 ns               6.07 mW
Static IR drop                           0.008%
Router violations                        0
=======================================  ==========

The IR drop is taken with ideal supplies at the partition's met4 supply
pins, so the top's own drop comes on top of it. The power rests on the
workload's activity without cell delays, so glitch power is left out.
