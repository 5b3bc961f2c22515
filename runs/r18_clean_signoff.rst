======================================
r18 make signoff from a clean checkout
======================================

A fresh clone of commit 88551ea, with an empty build folder, ran
``make signoff THREADS=8``: both levels from synthesis to GDS, the sign-off
command on the partition and then on the top, and the project's own checks.
It took 22 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS xtc_quad: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS xtc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own-checks: 7 passed, 0 failed

The clone stood outside the project's folder, so the lock check had no
locked copy to compare and was not applicable; the clean run of record r19
compares it. The record check passed at both levels (19 and 20 figures
within 2% of ``signoff.csv``), and every layout figure came out as in run
r17, so the flow rebuilds the same layout from committed files. Between
r17 and this run only the testbench changed: it compares ``scan_out`` with
``scan_in`` where the design passes them through, and checks every weight
term a second time with each weight complemented. The top's mutant check
caught 29 of 30 (96.7%), as in r17, and the partition's 28 of 30 (93.3%,
against 27 in r17).
