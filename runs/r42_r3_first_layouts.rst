=============================================
r42 Release 3.0, first layouts of both levels
=============================================

Release 3.0's RTL of trial T7 (run r40), with the crossbar's read-back in
one register, was laid out at both levels by ``make r3-final`` with
release 2.1's pool and stages, eight threads, on 2026-12-24, in release
3.0's first outline (964.16 x 304.64 um, factor 1.258). The partition was
signed off. The pictures are ``runs/images/r42_quad_place.png``,
``r42_quad_final.png``, ``r42_top_place.png`` and ``r42_top_final.png``.

Results
=======

The figures of both levels are listed below. The partition's come from
its sign-off run, the top's from the flow's routed timing at ss.

===========================  ========================  ======================
Figure                       Partition                 Top
===========================  ========================  ======================
setup / hold, ss and ff      +0.255 / +0.127 ns        -1.348 ns (40 ends)
utilization                  54.48%                    n/a
sign-off                     SIGNOFF PASS, 28 checks   not run
power, workload              7.17 mW                   not run
===========================  ========================  ======================

The partition passed every check of its sign-off, mutants and coverage
included, so the retimed partition holds release 2.2's function at 10.0 ns
with the gap of 15.

Top
===

Every failing path of the top ran from the engine's held read data to
``ahb_hrdata``:

::

    u_config_engine.response_rdata[1]$_DFFE_PP_/Q        0.728
    rebuffer11298/Y (inv_12) ... output9911/X (buf_6)     2.278
    max_delay 10.0 - output external delay 9.0            1.000   slack -1.278

The crossing bound of 10.0 ns, less the port's locked 9.0 ns, left 1.0 ns
inside the die, where release 2.2's 12.5 ns had left 3.5 ns. Those paths
keep release 2.2's bound of 12.5 ns, the longest that the limits allow
(specification, section 13.3). The next worst path, -0.046 ns, ran from
``op_index`` through the selection of one of 128 select words into the
crossbar's read-back register, across the die in one cycle.

The final layout also failed OpenROAD's antenna check at one SRAM pin
(``u_table2.u_sram/csb1``, met3 side area 1,824 against 400), which the
repair's diode did not cure (design review, row 46).

Next
====

Run r43 registers the crossbar's channel and slot ahead of the read-back,
bounds the held read data into ``ahb_hrdata`` by 12.5 ns, puts a buffer in
place of the diode at a named macro pin, and sizes the partition's pool
from rates.
