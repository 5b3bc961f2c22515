===========================================
r41 Release 3.0, trial placement of the top
===========================================

The top's RTL of release 3.0 as it stood after run r40 (the engine's
one-hot read selects, and a plain combinational read-back of the crossbar's
select words) was synthesized against ``constraints/xtc_top_r3_func.sdc``
and placed with release 2.1's top settings and stages, four threads, on
2026-12-24. Its partitions were release 2.1's routed views, built for
12.5 ns, because release 3.0's partition had not been routed yet, so every
path through a partition carries release 2.1's internal delays. The slacks
are placed figures at ss with ideal clocks. The picture is
``runs/images/r41_top1.png``.

Worst paths
===========

The worst path of each kind is listed below.

==========================================  ==========  ==============================================
Path                                        Slack (ns)  Cause
==========================================  ==========  ==============================================
crossbar register into ``u_quad2``          -1.366      release 2.1's partition, built for 12.5 ns
``op_channel`` into the held read data      -0.957      the read-back of the crossbar's select words,
                                                        a 128-way selection across both bands
engine into ``u_quad3/cfg_addr``            -0.797      release 2.1's configuration read chain
input register into ``u_quad2/vic_coarse``  -0.669      release 2.1's window sums
``rst_vec_n`` into ``u_quad2``              -0.517      release 2.1's partition reset tree
output register to ``vnr_*``                -0.008      wire to the south pin row
``seq_*`` into the input register           +1.031
input register into the crossbar register   +0.894
==========================================  ==========  ==============================================

Synthesis reported the clock missed by 2.03 ns on the top's own scan
feed-through, as in run r40, so the top's synthesis also reads
``flow/r3/synth.sdc``.

The path from ``op_channel`` ran through the select of one of 128 select
words in the bands, whose read data then crossed the die to the engine's
AND-OR tree in the same cycle:

::

    u_config_engine.op_channel[2]$_DFFE_PP_/Q     0.565
    rebuffer12337/X (clkbuf_8, fanout 16)         4.253
    ...
    u_config_engine.response_rdata[3]/D          10.133   slack -0.957

Next
====

The crossbar's read-back takes a register of its own, filled every cycle,
since the engine holds the channel and slot from the operation register to
the acknowledge and reads three cycles later (specification, section 13.5).
The paths through the partitions wait for release 3.0's routed partition
(run r42).
