=========================================
r31 Release 2.0, the two open targets met
=========================================

Release 2.0's first release run (r30, commit a923499) signed off both
levels but missed two targets of the specification in the own target
check: a plain channel of 34.5 um beside ``u_quad0`` (limit 30 um), and
0.502 ns of skew within the top's own clock tree (limit 0.5 ns). This run
took trial T12 of run r29 further in three layouts of the top, T14 to T16.
The outline, the partition and its sign-off are those of runs r28 to r30,
unchanged. The runs were made on 2026-12-23, with ``THREADS=8``.

Outline
=======

Every trial keeps outline 4 of run r28. Its table is repeated here.

=====================  ==============================================
Part                   Release 2.0
=====================  ==============================================
die                    2,141.76 x 1,860.48 um = 3,984,702 um2, ratio 1.151
partition              965.54 x 304.64 um, 54.2%, four copies 2 x 2
strips                 30 um
spine                  180 um
column channels        40 um
row channels           26 um
crossbar bands         160 um
=====================  ==============================================

The trials differ from the signed-off layout of r30 only in the settings
and stages listed below.

=====  ===========================================  ====================================================
Trial  Change                                       Why
=====  ===========================================  ====================================================
T14    north pins at 0.69 um, gate reach 120 um     T12 of r29: the north row then spans 134 um of the
       (T12), and a shift-mode hold repair after    north spine gap and leaves 15.2 um beside
       the ECO on the ECO layout's OpenROAD         ``u_quad0``; T12 left one shift-mode hold miss of
       extraction                                   -0.065 ns, which the ECO does not time
T15    T14 with a top tree skew bound of 0.40 ns    the tree builder reported that its 0.28 ns reserve
                                                    for routing took up release 1.0's whole 0.20 ns
                                                    bound, and its tree had 0.315 ns of skew of its own
T16    T15 with the repairs after the ECO           sign-off of T15 failed on four things that the
       extended to held-input nets, port buffers    flow's routed checks passed (below)
       and antenna diodes at the pins that
       OpenROAD's check names
=====  ===========================================  ====================================================

Congestion and placement
========================

The three trials share the placement, so its figures are those of T15.
Global routing of T15 ended with no overflow. Its first routes were short
by 30,226 tracks on 15,236 gcell edges, and the extra iterations took that
to 0. The final usage was met1 40.4%, met2 48.0%, met3 49.4%, met4 30.8%
and met5 11.8%. The layout tool warned that 17% of the die asks for more
than detailed routing can fill, up to 132% at the west edge
(0.0, 1,186.8 um) where the AHB-Lite and scan pins enter. Detailed routing
left 0 violations in every trial. The worst path at placement was the
recovery check from ``rst_vec_n`` to a crossbar select word, at +0.96 ns on
estimated wires.

The routed layout of T16, as ``flow/top/layout_picture.py`` draws it and
reduced to 600 pixels with ``convert -filter point -resize 600x -colors 32``,
is shown below.

.. image:: images/r31_t16_final.png

Results
=======

For T14 and T15 the skew and flat timing were estimated by
``scripts/flat_timing.tcl`` and ``scripts/check_targets.py`` on the flow's
own OpenROAD extraction of the top, with the partition's sign-off SPEF.
On r30's layout the same estimate gave exactly the sign-off figures of r30
(setup +0.038 ns, skew 0.502 ns). T16 has the own checks of
``make r2-checks`` on its sign-off parasitics.

==================================  =============  =============  ===============
Figure                              T14            T15            T16
==================================  =============  =============  ===============
plain channel                       15.2 um        15.2 um        15.2 um
skew within the top                 0.496 ns       0.458 ns       0.458 ns
insertion delay                     4.540 ns       4.098 ns       4.099 ns
tree skew by the tree builder       314.8 ps       351.4 ps       351.4 ps
flat setup, func ss                 +0.326 ns      +0.259 ns      +0.259 ns
shift-mode hold after its repair    +0.650 ns ss   no repair      no repair
                                                   needed         needed
top cells                           28,100         27,253         27,288
sign-off of the top                 not run        FAIL (below)   SIGNOFF PASS
==================================  =============  =============  ===============

T14 met both targets, the skew by 4 ps. The skew bound of T15 made the tree
builder's own count of skew larger (351.4 ps against 314.8 ps) but moved
the earliest and latest registers together, with 38 ps more margin and
0.44 ns less insertion delay, so T15's bound was kept.

Sign-off of T15
===============

The sign-off run of T15 failed on the lines below.

.. code-block:: text

   fail nets: 1 nets break an antenna rule: _00931_ on met3 at u_table0.u_sram/web0 (ratio 464.93, at most 400.00)
   fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer247/A 1.038 ns (at most 1), rebuffer239/A 1.025 ns (at most 1)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: seq_valid[11], seq_valid[1], seq_valid[2], seq_valid[4], seq_valid[8] and 1 more

The slew misses lie on the ``test_mode`` net, which an inverter at the
west edge drives across 950 um of the die. ``test_mode`` is held by case
analysis in both modes, so the flow's timer gave the net no slew (0.43 ns
at ``rebuffer247/A``) and no repair buffered it; with the case analysis
lifted the flow read 1.041 ns. Setup repair at placement had taken out the
port buffers of six ``seq_valid`` inputs. The flow's own antenna check
counted 3.4 um of met3 at ``web0`` and passed the net. All three are
repaired by ``flow/r2/repair_routed.tcl`` in T16 (``6_7_repair.odb``):

=================================  ============
Repair                             T16
=================================  ============
held-input limit misses            3, then 0
inputs without a buffer            32, then 0
antenna pins, OpenROAD's check     1, one diode
hold buffers added (shift mode)    0
nets rerouted                      70
router violations                  0
=================================  ============

The repair counts an input as unbuffered where its net reaches anything
but one buffer, so it buffered 32 inputs where sign-off named six.

Sign-off of T16
===============

T16 is the layout of commit fd0bd16. Its first sign-off run failed only on
the record, because its figures moved from r30's beyond the record's
tolerances (setup slack +0.343 against +0.038 ns, cell area and wire
length). It was then run again with ``--record``, and gave the verdict line
below.

.. code-block:: text

   SIGNOFF PASS xtc_top_r2: 30 passed; not applicable: frozen, rebuilt, faults, record

================================  ==============  ==============
Figure                            r30             T16
================================  ==============  ==============
setup slack, worst of all         +0.038 ns       +0.343 ns
hold slack, worst of all          +0.090 ns       +0.092 ns
cell area                         251,285 um2     245,447 um2
placed cells                      28,985          27,288
wire length                       3,601,880 um    3,516,344 um
clock skew (sign-off)             0.502 ns        0.458 ns
power, workload (estimate)        91.9 mW         91.5 mW
================================  ==============  ==============

Own checks
==========

``make r2-checks`` on T16 passed 7 of 7, and refused each broken input.

.. code-block:: text

   PASS flat_timing_func_ss setup +0.259 ns (TNS 0.000), hold +0.621 ns (TNS 0.000), crossing setup +0.418 hold +0.785
   PASS flat_timing_func_ff setup +2.436 ns (TNS 0.000), hold +0.144 ns (TNS 0.000), crossing setup +4.403 hold +0.206
   PASS flat_timing_shift_ss setup +13.293 ns (TNS 0.000), hold +0.566 ns (TNS 0.000), crossing setup +13.293 hold +0.785
   PASS flat_timing_shift_ff setup +23.803 ns (TNS 0.000), hold +0.092 ns (TNS 0.000), crossing setup +23.803 hold +0.206
   PASS targets 9/9
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   own-checks: 7 passed, 0 failed

Releases 1.0 and 1.1
====================

The fill stage now takes its input from ``TOP_FILL_INPUT``. After that
change ``make release-1.1-checksums`` rebuilt release 1.0's top through
fill to the same database, and all 8 GDS, LEF and netlist files of release
1.1's hand-off matched r22's checksums.
