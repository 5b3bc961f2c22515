=============================================
r19 make signoff from a clean checkout, final
=============================================

A fresh clone of commit 9d55b82 beside the project's folder, with an empty
build folder, ran ``make signoff THREADS=8``. It took 21 minutes. Between
runs r18 and r19 only the testbench and its generated directed cases
changed: a directed case in which a negative window sum decides the bucket
on every channel, slot and sorted index of the first partition.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xtc_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   own-checks: 7 passed, 0 failed

The lock check compared the locked limits this time and passed. Every
layout figure is that of run r17. The mutant check caught 29 of 30 mutants
at each level. The survivors are mutant 2 of the top and mutant 24 of the
partition, each argued silent in the specification, section 12.1. The
longest bench run took 17.9 s in the partition's sign-off run and 14.4 s in
the top's.

==========================================  ==============  ==============
Figure                                      xtc_quad        xtc_top
==========================================  ==============  ==============
Die area (goal)                             293,637 um2     4,431,050 um2
                                            (300,000)       (4,480,000)
Cells, routed                               11,562          27,520
Setup / hold slack, worst                   +0.708 /        +0.382 /
                                            +0.093 ns       +0.144 ns
Mutants caught                              29 of 30        29 of 30
Static IR drop                              0.008%          0.033%
==========================================  ==============  ==============
