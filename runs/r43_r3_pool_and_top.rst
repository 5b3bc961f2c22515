==============================================
r43 Release 3.0, rates-based pool and two tops
==============================================

This run made the changes of run r42's record and laid out both levels
twice more with ``make r3-final``, eight threads, on 2026-12-24. Their
layouts were overwritten by the next run before pictures were taken, so
this run has none.

Pool sizing
===========

The partition's pool was sized from rates (specification, section 13.7).
The rates and cones were counted on syntheses onto the pool's nine cell
types of releases 1.0, 1.1, 2.2 and 3.0, with ``tools/synth_pool.tcl`` and
four threads, listed below.

==========  ========================  ======  ==============================
Release     Sources                   Cells   Cone of the 40 changed
                                              registers, pool types
==========  ========================  ======  ==============================
1.0         ``rtl``                   19,055  271
1.1         ``build/eco1/src``        19,075  300 (ECO 1)
2.2         ``build/eco2/src``        19,048  308 (ECO 2)
3.0         ``build/r3/src``          19,170  323 (79 to 83 a channel)
==========  ========================  ======  ==============================

The pool came to 416 cells and 2,117 um2, 5 um2 under release 2.1's. The
partition routed at 54.5% with setup +0.284 ns and hold +0.136 ns in the
flow, and its spare report found every register within 180 um of each type.
Its growth factor, all cells 1.230 times the synthesized area and taps
1.69% of the rows, is 1.270 at 54% (specification, section 13.6).

Tops
====

Both tops read that partition's views. The first (A) registered the
crossbar's channel and slot, bounded the held read data, and put a buffer
in place of the diode. The second (B) also kept the spare flops from every
repair after the tree and moved crossbar registers back into their band.

=====  ==========  ========  ===============================================================
Top    Setup (ns)  Failing   Worst paths at ss
=====  ==========  ========  ===============================================================
A      -0.166      5         crossbar register into ``u_quad2`` (-0.166), the scan outputs
                             of ``u_quad3`` and ``u_quad0`` (-0.031 to -0.020)
B      -0.332      9         scan outputs of ``u_quad3`` and ``u_quad1`` (-0.262 to -0.081),
                             crossbar register into ``u_quad2`` (-0.258), ``seq_fine[49]``
                             (-0.094), SRAM read data into the held response (-0.059)
=====  ==========  ========  ===============================================================

In A, seven crossbar registers of the south partitions lay in the north
band, 1.1 mm from their pins, after timing-driven placement, and reached
them through four inverters. Moved into their band (B), they still missed:

::

    u_crossbar.agg_coarse[386]$_DFF_P_/CLK                3.756
    u_crossbar.agg_coarse[386]$_DFF_P_/Q (sdfxtp_4)       4.586
    load_slew16578/X (buf_6)                              5.364
    u_quad2/agg_coarse[66]                                5.376   slack -0.258

The register's clock leaf came 0.34 ns after the top's mean, and its
clock-to-output and wire took 1.38 ns, against the 1.2 ns of the budget.
The scan outputs of the east partitions crossed the die to the west strip
in 1.8 ns through three buffers, and their registers were clocked 0.45 ns
after the top's mean, against 1.0 ns that the budget left. Each chain ends
up to 300 um from its ``scan_out`` pin, which a ``buf_2`` drove.
``seq_fine[49]`` reached an input register that placement had put in the
south band, 2.3 mm from its pin. The SRAM read data reached the engine half
a cycle after the falling edge, across the die.

B also kept five of the eight spare flops that repair had resized in A; the
other three were resized at placement, before the tree.

Next
====

Run r44 gives ``agg_*`` 1.35 ns and the scan outputs 7.75 ns of the
partition's budgets, raises the partition's repair margin to 0.40 ns and
takes the outline from the factor of 1.270, drives each chain's end with a
``buf_8``, moves the input registers into the north band, registers the
SRAM read data beside each macro with the held response a cycle later, and
ties the spare inputs by the rule of section 13.7.
