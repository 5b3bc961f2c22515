===============================
r29 Release 2.0, timing closure
===============================

Outline 4 (run r28) was carried to GDS at both levels and signed off. The
partition passed its first sign-off run. The top took three sign-off runs,
and each fix between them is a change of the release 2.0 flow only.
Release 1.0's and 1.1's stages rebuild to the same files. The runs were made
on 2026-12-23, on commits cd45944 to c37fa85.

First sign-off of the top
=========================

The first run of ``signoff/xtc_top_r2.toml`` (commit cd45944) failed on
slack, clocks, electrical, levels and record. Its lines are given below.

.. code-block:: text

   setup/func/ss_100C_1v60 fail -0.060051 ns (at least 0), rst_vec_n to u_quad2/rst_vec_n
   slew/func/tt_025C_1v80 fail 157.42 ps (at most 150), u_crossbar.u_select.g_victim[8].g_slot[4].word[2]$_DFF_PN0_/CLK; 5 of 2203 pins over
   port_buffers fail 1 ports meet logic with no buffer or pad between: seq_valid[13]
   xtc_quad fail build/signoff/xtc_quad_r2/report.json says FAIL

The reset reached ``u_quad2/rst_vec_n`` through 30 repeaters of the top's
reset tree, 6.99 ns after the port, because that tree visits every top
register on its way south. The partitions' four reset pins now hang on a net
of their own from the die centre (``rst_vec_partitions``, a buf_16 inserted in
``flow/r2/top_floorplan.tcl``). The clock slew came from a clock gate at
(1,102.6, 1,430.7) um that drove five select-word registers up to 139 um away
without a leaf buffer, under the 150 um reach of release 1.0. The reach of
release 2.0 is 100 um. The port without a buffer had one again in the next
layout, and the levels and record items only wanted the partition's run
again with ``--record``.

Second sign-off of the top
==========================

The second run (commit 3f470be) failed only on slack, by 0.144 ns, on the
configuration read-back of the crossbar selects. The flow's own timing had
shown +0.215 ns, and the path differs by the extraction alone. One session
read the same database with either SPEF, with the result below.

==========================================================  ===============  ===============
Endpoint, func, ss                                          flow SPEF        sign-off SPEF
==========================================================  ===============  ===============
``u_config_engine.response_rdata[1]``                       +0.34 ns         -0.14 ns
``u_quad2/rst_vec_n``                                       +1.76 ns         +1.79 ns
==========================================================  ===============  ===============

The layout tool's extraction gave this path of long, heavily loaded wires
0.48 ns less delay than the OpenROAD extraction that sign-off runs, with
the same rules and via resistances. The top of release 2.0 is therefore
extracted by OpenROAD (``flow/r2/extract.tcl``, on a DEF that the layout
tool writes), both after routing, where the ECO starts from it, and at the
end. The ECO then began at -0.261 ns, repaired to +0.188 ns on its own
extraction of the changed nets, and the final OpenROAD extraction read
+0.036 ns.

Third sign-off of the top
=========================

The third run (commit c37fa85) gave the verdict line below, and its figures
were recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS xtc_top_r2: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 First run       Third run
=====================================  ==============  ==============
setup slack, worst of all corners      -0.060 ns       +0.038 ns
hold slack, worst of all corners       +0.156 ns       +0.090 ns
clock slew at tt                       157.4 ps        under 150 ps
die area                               3,984,702 um2   3,984,702 um2
power, workload (estimate)             92.6 mW         91.9 mW
cell area                              250,700 um2     251,285 um2
=====================================  ==============  ==============

Own checks
==========

The own checks of release 2.0 (``make r2-checks``) passed six of seven. The
target check missed two targets, which are listed in ``tb/pending``.

.. code-block:: text

   FAIL targets 7/9 plain channel: 34.5 um; skew within an instance: 0.502 ns
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)

The north spine gap is closed to logic, and the north pins sit at 0.46 um in
its middle 89 um, so only their buffers are placed there and 34.5 um beside
``u_quad0``'s east side stays empty. The skew of 0.502 ns lies within the
top's own tree, between the free registers and the select words behind the
split clock gates. Three layouts tried to close both, as listed below. Each
was judged by the flow's routed checks, and none passed them, so none was
signed off.

=====  ==========================================  ==========================================
Trial  Change from the signed-off layout           Result
=====  ==========================================  ==========================================
T11    open strips of 20 um beside the partitions  13 slew and 2 load misses in the routed
       in the spine gaps, gate reach 120 um        timing at ss
T12    north pins at 0.69 um, gate reach 120 um    plain channel 15.2 um; one shift-mode hold
                                                   miss of -0.065 ns at ss, on the clk_vec to
                                                   clk_fab synchronizer input
T13    T12 with a hold margin of 0.20 ns           the ECO stopped with 52 nets left unrouted
=====  ==========================================  ==========================================

The skew of T11 to T13 was not measured, because the own checks need a
sign-off run of the layout. The signed-off layout of commit c37fa85 stays
release 2.0's. T12 shows that spreading the north pins closes the channel.
Its remaining work is the shift-mode hold repair after routing, which the
ECO stage of release 1.0 does not make.
