==========================
r09 Top sign-off (xtc_top)
==========================

The sign-off command ran whole on the top at commit 1ef40a5, on the layout of
run r07 rebuilt from the committed scripts after run r08, with the partition
signed off in run r06 on the same GDS. It recorded its figures in
``signoff.csv``. The SRAMs have a typical view only, so every slack through
them is an estimate.

The last lines of the report are given below.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The figures of the run are listed below.

=======================================  ==========
Figure                                   Value
=======================================  ==========
Setup slack, func, ss / ff               +0.599 / +2.740 ns
Hold slack, func, ss / ff                +0.359 / +0.115 ns
Clock latency (mean) / skew              3.705 / 0.287 ns
Port register skew                       0.169 ns
Clock slew at tt                         128 ps
Utilization, macros included             69.8%
Power, workload at 12.5 ns               93.3 mW (80.4 mW in macros)
Static IR drop                           0.035%
Cells of both levels                     57,056
Router violations                        0
=======================================  ==========

The sign-off command times the top with the partition's Liberty views. The
project's flat timing of both levels on the same layout is in run r07. The
SRAMs are taken at 4 mW each, and each partition at its own run's power.
