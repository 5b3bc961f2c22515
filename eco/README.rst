==================
ECO source patches
==================

1 Contents
==========

``eco1.patch`` holds the change of release 1.1 to the sources of release 1.0
as one patch for ``patch -p1``. The build applies it to a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/`` in ``build/eco1/src``, so release 1.0's
sources stay as committed and ``make`` still rebuilds release 1.0. The change
is the pair rule of the specification, section 2.7: when both slots of a
channel are valid, slot 2v+1 leaves at max(t_E, t_C + 8).

The patch touches the following files.

==============================  ==========================================
File                            Change
==============================  ==========================================
``rtl/xtc_quad_reorder.sv``     own edge raised to the carried time plus 8
``model/xtc_model.py``          the same rule in the reference model
``model/gen_cases.py``          directed pair cases in every channel
``tests/test_model.py``         unit tests of the rule
``tests/bench_faults.py``       a planted fault of the pair gap
``tb/xtc_tb.sv``                vector folder by ``+cases``, pair check
==============================  ==========================================

The vector files in ``tests/cases`` are not in the patch. The build writes
them again in the copy with its patched ``gen_cases.py``, using the options
that release 1.0's files name in their first line.

2 Use
=====

``make eco1-src`` writes the patched copy and fails if the patch does not
apply. ``designs/xtc_quad_eco1.json`` and ``designs/xtc_top_eco1.json`` name
the copy's files, and their bench runs pass
``+cases=build/eco1/src/tests/cases/`` so that the testbench reads the
regenerated vectors. The layout of the ECO is made by ``flow/eco1``.

To change the patch, apply it to a checkout of release 1.0, edit the files
there, and write it again with ``git diff`` against release 1.0.

3 ECO 2
=======

``eco2.patch`` holds the change of release 2.2 to the sources of releases 1.1
to 2.1, as one patch for ``patch -p1`` on a copy with ``eco1.patch`` applied.
The pin timing verniers of release 2.2 need 12 fine steps (146.5 ps) between
the two edges of one channel in one output period, so slot 2v+1 leaves at
max(t_E, t_C + 12) in place of max(t_E, t_C + 8). The moved edge is at most
777 and stays in its period.

The patch touches the following files.

==============================  ==========================================
File                            Change
==============================  ==========================================
``rtl/xtc_quad_reorder.sv``     ``PAIR_GAP`` 12
``model/xtc_model.py``          the pair gap as a model parameter, 8 by
                                default and 12 for release 2.2
``model/gen_cases.py``          ``--pair-gap``, pairs one step either side
                                of the gap, pairs at t_C = 765
``tests/test_model.py``         unit tests of the rule at both gaps and of
                                the directed pairs
``tests/bench_faults.py``       the gap of the vector files, gaps of 8,
                                11 and 13 planted in a copy of the RTL
``tb/xtc_tb.sv``                the gap by ``+pair_gap``, 8 unless given
==============================  ==========================================

``make eco2-src`` copies the sources to ``build/eco2/src``, applies
``eco1.patch`` and then ``eco2.patch``, and writes the vector files with
``--pair-gap 12``, which their first line names. Without ``--pair-gap`` the
generator writes release 1.1's files unchanged, so the pairs against a carried
edge at 765 at every offset are written only for another gap.

``designs/xtc_quad_eco2.json`` and ``designs/xtc_top_eco2.json`` name the copy,
and their bench runs pass ``+cases=build/eco2/src/tests/cases/`` and
``+pair_gap=12``. A run without ``+pair_gap=12`` checks the gap of 8, and its
directed run fails on the copy's vectors. ``tests/bench_faults.py`` reads the
gap from the first line of the vector files. ``tb/run_bench.sh`` passes no gap,
so on the copy its runs check the gap of 8 and fail.

To change the patch, apply ``eco1.patch`` and ``eco2.patch`` to a checkout of
release 1.0, edit the files there, and write it again with ``git diff`` against
the tree with ``eco1.patch`` alone applied.

The layout of ECO 2 is made by ``flow/eco2`` in metal alone on release 2.1's
routed partition, with its spare cells (run r38).

4 Release 3.0
=============

``r3.patch`` holds the change of release 3.0 to the sources of release 2.2,
as one patch for ``patch -p1`` on a copy with ``eco1.patch`` and
``eco2.patch`` applied. It is not an ECO: release 3.0 is laid out afresh for
a 10.0 ns vector clock, and the patch changes only ``rtl/``. The gap between
the two edges of a channel becomes 15 fine steps, the same 146.5 ps at the
shorter period, and the rest retimes the design for 10.0 ns without a new
pipeline stage (specification, section 13).

The patch touches the following files.

================================  ==================================================
File                              Change
================================  ==================================================
``rtl/xtc_pkg.sv``                shape of the adder tree and its split
``rtl/xtc_quad_sum_tree.sv``      adder levels from ``FIRST`` to ``LAST``
``rtl/xtc_quad_channel.sv``       three levels ahead of the n+3 register
``rtl/xtc_quad_address.sv``       the fourth level beside the add
``rtl/xtc_quad_window.sv``        edges sorted ahead of the add
``rtl/xtc_quad_config.sv``        read words merged by an AND-OR tree
``rtl/xtc_quad.sv``               configuration address registered
``rtl/xtc_quad_reorder.sv``       ``PAIR_GAP`` 15
``rtl/xtc_config_engine.sv``      one-hot read selects, a settle cycle, registered
                                  SRAM read data
``rtl/xtc_crossbar_select.sv``    registered read-back of a select word
================================  ==================================================

``make r3-src`` copies the sources to ``build/r3/src``, applies the three
patches and writes the vector files with ``--pair-gap 15``. The testbench,
the model and the vectors' generator are release 2.2's.
``designs/xtc_quad_r3.json`` and ``designs/xtc_top_r3.json`` name the copy,
give ``clk_vec`` a period of 10.0 ns, and pass ``+pair_gap=15`` to every bench
run.

To change the patch, apply ``eco1.patch`` and ``eco2.patch`` to a checkout of
release 1.0, then ``r3.patch``, edit the files there, and write it again with
``git diff`` against the tree without ``r3.patch``.
