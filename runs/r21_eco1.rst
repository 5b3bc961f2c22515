==========================================
r21 ECO 1 on the routed release 1.0 levels
==========================================

1 Change
========

The pin timing verniers lose a second edge that comes less than 8 fine steps
after the first one of its period (design review, row 14). ECO 1 makes slot
2v+1 leave at max(t_E, t_C + 8) when both slots of a channel are valid
(specification, section 2.7). The RTL, model, testbench and test change is
``eco/eco1.patch``, which the build applies to a copy of the sources. This
run is the ECO flow of commit 068ffde on the routed release 1.0 databases,
followed by a whole sign-off run of ``xtc_quad_eco1`` and ``xtc_top_eco1``
with ``--record``.

2 Partition patch
=================

Synthesis of the patched partition gives 10,346 cells against 10,266. The
changed registers are the 40 flops of ``out_coarse`` and ``out_fine`` bits 5
to 9 in the four reorder stages. ``flow/eco1/cone.py`` takes their fan-in
cones from the new netlist, back to register outputs, and finds 206 cells.
Every boundary net is the output of a register, which keeps its name, so the
patch joins each new cone to the net of that register's Q pin in the routed
database. ``flow/eco1/patch.tcl`` then moves the data pins to the new cones,
removes the gates that nothing reads any more, places the new cells in free
sites with every other cell locked, and routes the changed nets. The report of
the stage is shown below.

.. code-block:: text

   cone registers                     40
   cone cells                        206
   cells added                       206
   cells removed                     148
   cells resized                       0
   cells moved                         0
   nets rerouted                     318
   router violations                   0
   antenna violations                  0
   utilization                    53.9 %

The router's first pass left 73 violations on met1 and met2 around the new
cells, and its third pass none. The legalizer moved the new cells by 10 um at
most from their starting places. Release 1.0's ECO repair stage, run on the
patched layout with its extracted parasitics, found nothing to repair (setup
+0.538 ns at ss and hold +0.157 ns at ff in the flow's timing, against margins
of 0.30 and 0.12 ns). The fill, extraction and view scripts of release 1.0
then ran unchanged on it. The changed cells lie in four groups near the
partition's south edge, next to the output pins of the four channels.

.. image:: ../doc/images/xtc_quad_eco1.png

In the picture, the red marks are the 206 added cells and the green marks
the 148 removed ones. It is drawn by ``flow/eco1/picture.py``
(``make eco1-picture``).

3 Timing before and after
=========================

The sign-off figures of release 1.0 (run r20) and of ECO 1 are listed below.
The worst paths of the partition lie outside the changed cones, so its worst
slacks barely move. The top is timed with the patched partition's views and
is otherwise release 1.0's, and its figures are unchanged to 0.1 ps.

=========  ============  ===========  ===============  ===============
Level      Mode, corner  Check        Release 1.0      ECO 1
=========  ============  ===========  ===============  ===============
xtc_quad   func, ss      setup        +0.708 ns        +0.708 ns
xtc_quad   func, ss      hold         +0.336 ns        +0.334 ns
xtc_quad   func, ff      setup        +3.289 ns        +3.289 ns
xtc_quad   func, ff      hold         +0.156 ns        +0.156 ns
xtc_quad   shift, ff     hold         +0.093 ns        +0.093 ns
xtc_top    func, ss      setup        +0.382 ns        +0.382 ns
xtc_top    func, ss      hold         +0.472 ns        +0.472 ns
xtc_top    func, ff      setup        +2.566 ns        +2.566 ns
xtc_top    func, ff      hold         +0.146 ns        +0.146 ns
xtc_top    shift, ff     hold         +0.144 ns        +0.144 ns
=========  ============  ===========  ===============  ===============

Timed alone at ss with the flow's parasitics and no derate, the worst path
into the 40 changed registers has +5.58 ns in release 1.0 and +5.99 ns after
the ECO.

4 Frozen items and targets
==========================

``signoff/xtc_quad_eco1.toml`` keeps the ports, pins, pin order, outline,
clock tree and placement of release 1.0's partition, with the 148 removed
gates under ``except``. Its frozen check passed all 7 items, and its goals
(at most 400 cells added, no cell moved, the die of release 1.0) all passed.

The top's ECO stage (``flow/eco1/top_eco.tcl``) timed release 1.0's top with
the patched views, found no violation, and wrote the layout again. The DEF
came out byte for byte equal to release 1.0's, and the sign-off command then
stops its frozen check with ``frozen.start is the final layout itself``. The
goal of no added cell has no figure for the same reason. Both stand in
``signoff/pending`` as faults of the command, and ``make eco1-top-unchanged``
stands in: it compares the two DEFs byte for byte and refuses a copy with one
cell moved. Two other starts were tried and not kept. Release 1.0's .odb
cannot be read by the sign-off command's layout tool (a newer schema), and a
DEF written again from release 1.0's database by another session differs only
in its header line. The second passed all 19 frozen items, but only because
its bytes differ, so it was taken as a diagnosis and not used.

5 Sign-off and own checks
=========================

The verdict lines are shown below.

.. code-block:: text

   SIGNOFF PASS xtc_quad_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   ERROR frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself
   ERROR goals        5 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL xtc_top_eco1 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, faults, record

The pending rows were written after this run, so the release run gives
SIGNOFF OPEN for the top. Mutants of the patched RTL were 29 of 30 and 20 of
20 at the top (survivor 2, as in release 1.0) and at the partition (survivor
24), and coverage stayed at 100% of lines and branches. The equivalence tool
proved the routed ECO netlist equal to the patched RTL and refused release
1.0's routed netlist against it (``make eco1-equivalence``,
``make eco1-equivalence-bad``). The own checks on the ECO design passed 7 of
7, with the same flat timing as release 1.0 (setup +0.431 ns, hold +0.153 ns).
