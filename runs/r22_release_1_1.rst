=========================
r22 Release 1.1 (19e1c9a)
=========================

1 Run
=====

Release 1.1 is commit 19e1c9a on main. A fresh clone of it beside the
project's folder, with an empty build folder, ran ``make signoff THREADS=8``
in 38 minutes, then ``make handoff THREADS=8`` and ``make handoff-timing``
in under a minute. ``make signoff`` built release 1.0 and ECO 1 to GDS, ran
the sign-off command on the four configurations, and then the own checks of
release 1.0 and of ECO 1.

2 Verdicts
==========

The verdict lines and the lines of the checks that the ECO concerns are shown
below, with the long list of figure names after ``cells_added`` cut short.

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
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 62 s
           note: placement: frozen.except allows 148 changes
   PASS  mutants      2 of 2 items passed, 280 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xtc_quad_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  mutants      3 of 3 items passed, 378 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN xtc_top_eco1 (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

``xtc_top_eco1`` is open on the two rows of ``signoff/pending``, both faults
of the sign-off command (run r21, section 4). The top's layout of release 1.1
is release 1.0's, byte for byte, and every other check of the top passed on
it with the patched partition's views and GDS.

3 Own checks
============

The own checks ran once on release 1.0 and once on ECO 1, with the same
lines. Those of ECO 1 and its other checks are shown below.

.. code-block:: text

   PASS top_unchanged build/eco1/xtc_top/6_final.def equals build/xtc_top/6_final.def
   refused moved_cell.def: FAIL top_unchanged build/eco1/bad/moved_cell.def differs from build/xtc_top/6_final.def: ... byte 131777, line 2102
   PASS flat_timing_func_ss setup +0.431 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +0.431 hold +0.920
   PASS flat_timing_func_ff setup +2.584 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +4.426 hold +0.225
   PASS flat_timing_shift_ss setup +18.188 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +18.188 hold +0.920
   PASS flat_timing_shift_ff setup +25.667 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +25.667 hold +0.225
   PASS targets 8/8
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   own-checks: 7 passed, 0 failed

The equivalence tool proved the routed ECO netlist equal to the patched RTL,
and refused release 1.0's routed netlist against it with a counterexample
(``make eco1-equivalence``, ``make eco1-equivalence-bad``). The target check of ECO 1 gave a utilization
of 53.9% and 9 hold cells (0.03% of the partition's cell area). The twelve
bench runs took 13.8 s together for release 1.1 and 15.0 s for release 1.0.

4 Hand-off
==========

``make handoff`` wrote 33 files with a manifest at commit 19e1c9a, from the
ECO's folders and the sign-off runs ``xtc_quad_eco1`` and ``xtc_top_eco1``.
Its SDC check passed and refused its four broken inputs.

.. code-block:: text

   handoff: 33 files in build/handoff
   PASS handoff_sdc 12 of 12 files plain SDC, both modes of both levels at ss, tt, ff
   refused sourced: FAIL handoff_sdc 1 of 12 files: xtc_top/xtc_top_func_ss.sdc line 1: source
   refused variable: FAIL handoff_sdc 1 of 12 files: xtc_top/xtc_top_shift_ff.sdc line 2436: $ substitution
   refused missing_mode: FAIL handoff_sdc 3 of 12 files: xtc_quad/xtc_quad_shift_ss.sdc missing
   refused missing_corner: FAIL handoff_sdc 1 of 12 files: xtc_top/xtc_top_func_tt.sdc missing

``make handoff-timing`` timed the top in a fresh session from the folder
alone, with the kit's and the SRAM's Liberty files, and compared it with the
figures of the sign-off run ``xtc_top_eco1``. The comparison is listed below
(slacks and periods in ns).

======  ======  ===============  ========  ========  ==========
Mode    Corner  Figure           Sign-off  Hand-off  Difference
======  ======  ===============  ========  ========  ==========
func    ss      setup              0.3816    0.3813     -0.3 ps
func    ss      hold               0.4719    0.4719     +0.0 ps
func    ss      clk_fab period    20.0000   20.0000     +0.0 ps
func    ss      clk_vec period    12.5000   12.5000     +0.0 ps
func    ff      setup              2.5661    2.5661     +0.0 ps
func    ff      hold               0.1456    0.1456     +0.0 ps
shift   ss      setup             18.3483   18.3480     -0.3 ps
shift   ss      hold               0.4719    0.4719     +0.0 ps
shift   ff      setup             25.6754   25.6754     +0.0 ps
shift   ff      hold               0.1439    0.1439     +0.0 ps
======  ======  ===============  ========  ========  ==========

.. code-block:: text

   PASS handoff_timing 10 of 10 figures within 5 ps of sign-off

The first form of this comparison, on release 1.0's folder with the flow's
own SPEF and one SDC for each mode written at ss, missed by up to 113 ps.
Sign-off's extraction sets the kit's via cut resistances, which the flow's
lacks (the mean ``clk_vec`` arrival at ss was 3.711 ns against sign-off's
3.801 ns), and the port budgets' reference register at ss lay 21.6 ps off
the mean arrival at ff. The folder now holds sign-off's SPEF of each level
and one SDC for each level, mode and corner. The remaining 0.3 ps comes from
a reference register whose mean arrival differs from sign-off's choice by
0.3 ps.

The GDS files carry the commit's time (2026-12-23 09:34:34 UTC), and the
hand-off set none of their stamps again. Both GDS files of ECO 1 were
deleted and streamed again in the same build folder, and gave the same
SHA-256 as in the manifest (``be8b33ab...`` for the partition, ``a3ded228...``
for the top).

5 Not run
=========

The top's Liberty views are written from the flow's own extraction, so they
are not compared with sign-off here. ``make handoff-timing`` times the top at
ss and ff only, not tt and not the partition alone. At 19e1c9a ``make eco1-src``
redid the source copy in every make call, because its stamp lay inside the
folder that it writes again. The copy's contents were the same each time, so
nothing downstream was redone. The stamp was moved out of the folder after the
release, which changes no result.
