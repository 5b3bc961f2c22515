=================================================
r23 Sign-off of the release 1.1 top (aa8377d)
=================================================

1 Change
========

Release 1.1 leaves the top's layout as release 1.0 wrote it, and the top's
sign-off configuration ``signoff/xtc_top_eco1.toml`` had asked the sign-off
command to compare that layout with itself through a ``[frozen]`` table. The
command refused this in run r22 with ``frozen.start is the final layout
itself``, and the goal of no added cell had no figure. The configuration now
names release 1.0's DEF (``build/xtc_top/6_final.def``) as the layout and its
synthesis as before. The GDS is still the ECO's, because it merges the
patched partition's GDS, and the partition's LEF, Liberty views and report
are still those of ECO 1. The ``[frozen]`` table and the goal of no added
cell were removed, and the die-area goal stays. Both rows of
``signoff/pending`` are gone, so that file was removed, and the list of open
items is now ``tb/pending``, equal to the locked one.

``make eco1-top-unchanged`` stays as the record that the top's ECO stage
wrote release 1.0's layout again byte for byte. In this run's build folder
the two DEFs were compared with ``cmp`` and are equal.

2 Runs
======

The runs were made on commit aa8377d on 2026-12-23, in the project's build
folder, one at a time with ``-j 4``. The first run of the top failed on
three checks.

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 406 s
           error inside/xtc_quad: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail xtc_quad: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 68.209, recorded as 91.807 (within 1.84)
   SIGNOFF FAIL xtc_top_eco1 (not signed off): 28 passed; failed: lvs, levels, record; not applicable: frozen, rebuilt, faults

All three have one cause. The partition's report in the build folder had
judged a GDS with SHA-256 ``c8dcca22...``, and the partition's GDS had been
streamed again after that run (``4ea87815...``). Without a passed run on
that GDS the top cannot take the partition as clean in LVS, and its power
leaves out the four partitions (4 x 5.899 mW, the 23.6 mW missing). The
partition was signed off again on the GDS at hand, and then the top.

.. code-block:: text

   SIGNOFF PASS xtc_quad_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   PASS  lvs          11 of 11 items passed, 375 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xtc_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``report.json`` gives the verdict PASS with 31 of 34 checks passed
and 3 not applicable, and 309 of 309 items passed. The figures are those of
run r22, so ``runs/signoff.csv`` is unchanged. They are compared below.

=====================  ===================================  ===============
Item                   r22 (19e1c9a)                        r23 (aa8377d)
=====================  ===================================  ===============
verdict                SIGNOFF OPEN                         SIGNOFF PASS
frozen                 open (start is the final layout)     not applicable
goals                  5 of 6 (cells_added without figure)  5 of 5
levels                 1 of 1                               1 of 1
setup / hold slack     +0.382 / +0.144 ns                   +0.382 / +0.144 ns
power (estimate)       91.807 mW                            91.807 mW
=====================  ===================================  ===============

3 Not run
=========

``make signoff`` was not run from a clean checkout, so the layouts were not
built again, and the own checks and the hand-off were not repeated. ``make
eco1-top-unchanged`` was not run through make, since its prerequisites would
rebuild the ECO in this build folder. The landing step with ``--only
lock,design,bench,coverage,mutants`` was not run alone, and those checks
passed within the whole run. Note that ``make -n signoff`` starts the four
sign-off runs, which empty their folders, because make runs a recipe line
that holds ``$(MAKE)`` even under ``-n``.
