==================================================================
r38 ECO 2 in metal on release 2.1's revised partition, release 2.2
==================================================================

ECO 2 gives slot 2v+1 a gap of 12 fine steps (specification, section 2.7).
Release 2.2 makes it in metal alone on release 2.1's routed partition with
the revised pool of run r37: no cell added, removed, moved or resized, met4
and via3 unchanged, and every other net keeping its wiring. Run r35 found
no such route on the first pool. This run rebuilt the route of
``flow/eco2/`` on the revised pool until it held those terms. The runs were
made on 2026-12-24 with ``THREADS=8`` from the working tree; the figures
below are those of the last, which the release run r39 rebuilt from the
release commit.

Mapping
=======

``flow/eco2/map.py`` finds the 40 changed registers (the time bits of slot
2v+1 of each channel's reorder stage) by simulation, and rebuilds their
logic from 273 spare gates on top of 101 old nets that already compute a
needed function: 93 NAND2, 67 OAI21, 41 NOR2, 36 AOI21, 32 inverters and 4
XOR2, 68 to 73 for each channel, all from the channel's stage group. The
farthest spare stands 49.4 um from the pins that it joins, against 244 um
on the first pool. Five spares whose pins release 2.1's held wires shut in
are left out by the access trial, and one more by ``ECO2_AVOID`` (below).

Routing and the held masks
==========================

The change is routed with every other wire held as special wiring. Each
way that the route broke met4, via3 or another net's wiring, in the order
met, and its fix:

==============================================  ==============================================
What broke                                      Fix, in the flow of the release
==============================================  ==============================================
Blockages on met2 and met3 over the stage       Dropped; the tie nets stay off met4 without
groups (run r37) put 2 to 11 tie nets on met4,  them.
laid anew when a used spare leaves them.
A changed register's old data net loses its     ``flow/eco2/trim.py`` cuts the net back from
wire when it loses the register's pin; 22 of    the pin on li1 to met2 only, a removed via2
the 40 had wire on met4 or via3.                leaving its met3 landing as a patch; the rest
                                                stays as an open end on the driver's side.
Reused old gate outputs with wire on met4 lost  The mapping reuses no old gate output with
it when the router gave them new branches.      wire on met4 or via3 where a spare can compute
                                                the function (1,402 such outputs are not
                                                offered); a reused register output with such
                                                wire is routed first and alone.
Three new nets took met4, which                 The free tracks of met4 around each changed
``set_net_routing`` allows where the router     net are blocked, 0.6 um clear of every wire,
finds no other way.                             for the route only.
A pin whose held neighbours shut it in had no   A net that loses a pin loses its wire in every
way in.                                         session.
Both inputs of ``spare_04_nand2_1_14`` stayed   ``ECO2_AVOID``; the mapping takes another
shorted to each other's net through eight       NAND2 of the group.
passes.
Laying every reused net anew gave its driver    Reused nets keep their wire and gain branches.
``_13502_`` (NOR2) a slew of 1.49 ns and 0.05
pF, just over its limits.
==============================================  ==============================================

The route of the release layout left no violation. Of the 443 changed nets,
one old data net was cut back, 68 nets that lost a pin were laid anew, 101
reused nets kept their wire and gained branches, and the rest are new. No
other net moved (``ECO2_GIVE_WAY`` is 0); 12,278 nets stayed held.

The layer comparison of the patched GDS with release 2.1's
(``flow/eco2/compare_masks.py``, ``reports/7_masks.rpt``) lists the layers
that changed:

======  =========  ========
Layer   Area um2   Polygons
======  =========  ========
mcon    19.351     724
met1    703.680    1,568
via     40.367     1,798
met2    1,023.336  1,475
via2    43.440     1,086
met3    1,500.981  533
======  =========  ========

li1, met4, via3 and every base layer are unchanged, and the comparison
refuses release 2.0's GDS as the start (13 protected layers differ).

Timing
======

The flow's extraction and timing of the patched partition, worst of modes:

======  ==============================  ==============================
Corner  Setup, release 2.1 to 2.2 (ns)  Hold, release 2.1 to 2.2 (ns)
======  ==============================  ==============================
ss      +0.417 to +0.416                +0.299 to +0.285
tt      +3.052 to +3.047                +0.194 to +0.187
ff      +3.277 to +3.275                +0.136 to +0.135
======  ==============================  ==============================

No slew, load or fanout limit is missed. The spares' short hops cost the
change next to nothing, where the first pool's long hops cost 7.5 ns.

Equivalence
===========

The patched netlist is proved equal to the patched RTL (EQUIVALENT, with
``scan_en`` held at 0), and release 2.1's netlist is refused against it.

Picture
=======

.. image:: images/r38_eco2.png

The picture (``flow/eco2/picture.py``) shows the patched partition with the
used spares in red and the wires of the changed nets in blue. Each channel's
change stays within its stage group and reorder stage at the pin edge.

Sign-off, own checks and hand-off
=================================

Both levels were signed off from the working tree with ``--record``, which
writes their main figures into ``runs/signoff.csv`` (the record check is
then not applicable). An earlier run of the partition failed only on the
rows of ``signoff/pending`` that no longer failed (frozen, slack and
electrical), and the list was emptied.

::

    SIGNOFF PASS xtc_quad_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS xtc_top_eco2: 30 passed; not applicable: frozen, rebuilt, faults, record

Partition setup +0.417 ns and hold +0.135 ns, top setup +0.297 ns and hold
+0.089 ns, worst of modes and corners; the workload's power is 91.1 mW
(estimate). ``make eco2-checks`` passed: the equivalence proof, the refusal
of release 2.1's netlist, the layer comparison and its refusal of release
2.0's GDS, the byte comparison of the top's DEF with release 2.1's and its
refusal of a copy with a moved cell, and the own checks (flat timing at ss
and ff, setup +0.297 ns and hold +0.089 ns; targets 9 of 9; scan shift 19 of
19 chain segments; no control output unknown after reset), each with its
broken inputs refused. ``make handoff`` built release 2.2's views, and
``make handoff-timing`` matched sign-off's timing of them within 0.0 ps on
10 of 10 figures.

ECO 2's stages ran from the top-level make and, for the top, from release
2.1's sub-make, whose stage stamps named different RC setups, so each redid
the other's partition stages with the same bytes. ``flow/eco2/eco2.mk`` now
names release 2.0's RC setup in both.
