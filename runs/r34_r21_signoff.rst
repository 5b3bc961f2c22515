==========================================
r34 Release 2.1, layouts and sign-off
==========================================

This run laid out release 2.1's top on the partition of run r33 (trial T8)
and signed off both levels. It was made on 2026-12-24 with ``THREADS=6`` to
``8`` from the working tree, before the commit that holds release 2.1.

Top
===

The top's flow is release 2.0's with sixteen spare groups in the crossbar
bands, four in each half east and west of the spine (specification,
section 8.4). Its first layout on trial T7's partition routed with no
violation in the flow, but with the partition of T8 the routed report
showed four clock pins over the 1.0 ns slew limit at ss:

::

    clock_gate_leaf14814/A                  1.000    1.215   -0.215 (VIOLATED)
    clock_gate_leaf14816/A                  1.000    1.214   -0.214 (VIOLATED)
    clock_gate_leaf14818/A                  1.000    1.197   -0.197 (VIOLATED)
    clock_gate_reach14819/X                 1.000    1.197   -0.197 (VIOLATED)

Placement had left two of the five registers of the crossbar select word
``g_victim[15].g_slot[2]`` in the north band and the clock gate with the
other three in the south band, 979 and 1,410 um away. The tree stage gathers
a gate's registers into groups with a leaf buffer each, and a reach buffer
beside the gate drove 1.4 mm of wire to the far leaves. In release 1.0 and
2.0 no register lay farther than 472 um and 297 um from its gate.

A first fix put a relay halfway to each group more than five reaches from
its gate. The edges were then sharp, but sign-off failed the clocks check:

::

    fail port_skew/func/ss_100C_1v60/clk_vec: 0.58405 ns (at most 0.5),
    u_crossbar.u_select.g_victim[15].g_slot[2].word[2]$_DFF_PN0_/CLK at 4.313,
    mean 3.729; 2 of 1235 port registers over

The tree stage (``flow/top/cts.tcl``) now moves a register more than five
reaches from its gate beside the gate before the groups are formed, and the
tree's legalization places it. Releases 1.0 and 2.0 have no such register,
and their layouts came out byte for byte as before. In release 2.1 the two
registers moved, and the farthest register now lies 304 um from its gate.

Sign-off
========

Both levels gave SIGNOFF PASS with ``--record``, which wrote their rows of
``runs/signoff.csv``. The verdict lines are below.

::

    SIGNOFF PASS xtc_quad_r21: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS xtc_top_r21: 31 passed; not applicable: rebuilt, faults, record

The frozen check held ports, pin shapes, pin order and outline of both
levels equal to release 2.0's routed DEF. The main figures are listed below
against release 2.0's (run r32). The top's figures rest on the SRAMs'
typical-only view and are estimates.

================================  ==============  ==============
Figure                            Release 2.0     Release 2.1
================================  ==============  ==============
partition utilization             54.23%          54.36%
partition cell area (um2)         147,316         147,672
partition setup / hold (ns)       +0.734 / +0.115 +0.455 / +0.100
partition skew (ns)               0.155           0.118
top die (um2)                     3,984,702       3,984,702
top cell area (um2)               245,447         252,236
top setup / hold (ns)             +0.343 / +0.092 +0.308 / +0.075
top insertion delay (ns)          4.099           3.664
top power, workload (mW)          91.5            91.2
================================  ==============  ==============

Flow against sign-off
=====================

The partition is now extracted by OpenROAD in the flow, and the report
scripts read the parasitics before the constraints. The flow's slacks then
lie within 2 ps of sign-off's at every level, mode and corner, where release
2.0's partition was 238 ps under at ss (``make correlation`` prints the
table of each release).

=========  =====  ======  =====  =========  =============  ===============
Level      Mode   Corner  Check  Flow (ns)  Sign-off (ns)  Difference (ps)
=========  =====  ======  =====  =========  =============  ===============
partition  func   ss      setup  0.455      0.455          0
partition  func   ff      hold   0.153      0.153          0
partition  shift  tt      setup  21.515     21.516         -1
partition  shift  ff      hold   0.100      0.100          0
top        func   ss      setup  0.308      0.308          0
top        func   ff      hold   0.075      0.075          0
top        shift  ss      setup  16.454     16.456         -2
top        shift  ff      hold   0.075      0.075          0
=========  =====  ======  =====  =========  =============  ===============

The other 16 rows differ by 0 or 1 ps.

Not checked
===========

The own checks of release 2.1 and the hand-off of release 2.1 ran after
this record was written; the release run records them.
