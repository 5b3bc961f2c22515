==================
ECO 1 source patch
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
