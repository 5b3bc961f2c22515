=============================================
r47 SRAM pin slew, skew with the SRAM clocks
=============================================

Three checks of release 3.1 were weaker than the specification states. Its
sign-off held the SRAMs' ``addr0``, ``addr1`` and ``wmask0`` to the SDC's
1.0 ns, not to the 0.5 ns that specification section 4 gives. Both skew
figures were taken over the registers alone, so the SRAM clock pins that
release 3.1 had moved up the tree were left out. CI timed neither release
3.1's constraints nor the coverage and mutants of the RTL in use. This run
rebuilt releases 3.0, 3.1, 2.1 and 2.2 in a working build of commit
4697674 (release 3.1's DEF came out byte for byte as in r46), measured what
each check misses, and made release 3.2.


SRAM pin slew
=============

A line ``set_max_transition 0.5`` on the SRAM pins, in a second SDC of each
mode, ended the sign-off run of release 3.1 in both the electrical and the
sdc check::

    ERROR electrical   0 of 1 items passed, 70 s
            error run: openroad exited with 1: Error: .../pin_slew.sdc:1: unsupported object type Pin.

The timer takes a transition limit only on clocks, ports and the whole
design, and 7,455 input pins of release 3.1's top lie above 0.5 ns at ss,
so a limit of 0.5 ns on the design cannot stand. ``scripts/sram_views.py``
now writes the ss and ff views, and a copy of the kit's typical view, with
0.5 ns on the three buses in place of the kit's 0.04 ns, and every top
configuration names the three views in place of the macro pin entry. The
flow's copies of the views are unchanged byte for byte, so no layout is
redone.

The worst transitions at these pins at ss, read by OpenSTA on sign-off's
extraction, are listed below. Sign-off with views at a trial limit of 0.3
ns failed as it should::

    FAIL  electrical   17 of 19 items passed, 83 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst u_table3.u_sram/addr0[9] 0.3863 ns (at most 0.3), ...

===========  ==========================================  ==========
Release      Worst pin                                   Slew, ss
===========  ==========================================  ==========
3.1          ``u_table3.u_sram/addr0[9]``                0.386 ns
3.2          ``u_table3.u_sram/addr0[9]``                0.386 ns
2.2          ``u_table2.u_sram/addr0[8]``                0.360 ns
===========  ==========================================  ==========

The other SRAM inputs (``csb``, ``din0``, ``web0``) carry no limit in the
kit's view. At ss they reach 0.73 ns (``u_table7.u_sram/csb0``), under the
SDC's 1.0 ns.


Skew with the SRAM clock pins
=============================

``scripts/flat_timing.tcl`` wrote the SRAM clock pins as ``macro`` lines
for both edges, with the falling edge counted from time 0. It now writes
every clock sink once, at the edge on which it samples (the rising edge for
an SRAM), counted from that edge at the source. ``check_targets.py`` takes
both skew figures over registers and SRAM pins alike. The figures at ss
are listed below.

===========  ==================  ==================  ===================================
Release      Registers only      Every clock sink    Earliest sink
===========  ==================  ==================  ===================================
3.0          0.431 ns            0.447 ns            ``u_table2.u_sram/clk0``, 3.416 ns
3.1          0.498 ns            1.287 ns            ``u_table2.u_sram/clk1``, 2.666 ns
2.2          0.416 ns            0.416 ns            a crossbar register, 3.525 ns
===========  ==================  ==================  ===================================

Release 3.1 misses the 0.5 ns target by 0.787 ns. Counting the falling
edge at the SRAMs read 0.598 ns for release 3.2 and 0.663 ns for release
2.2, because the falling edge
reaches an SRAM clock pin up to 0.15 ns sooner than the rising one. That
spread is duty cycle, not skew, and no check of the project or of sign-off
bounds it in the func mode, whose pulse width report is empty.


Release 3.2
===========

Release 3.0's SRAM inputs, timed at ff on sign-off's extraction with the
bounded views, were short of a 0.10 ns hold margin at six pins, with
setup at ss of at least 2.80 ns::

    u_table4.u_sram/web0       hold -0.051   setup 5.891
    u_table4.u_sram/addr0[2]   hold -0.048   setup 3.076
    u_table4.u_sram/addr0[1]   hold -0.000   setup 2.802
    u_table0.u_sram/din0[3]    hold +0.030   setup 7.966
    u_table6.u_sram/web0       hold +0.058   setup 4.400
    u_table0.u_sram/din0[5]    hold +0.097   setup 7.756

``flow/sram_hold/sram_hold.tcl`` put one ``dlygate4sd3_1`` at each pin in
one round. Its report, on the flow's extraction::

    delay cells added                       6
    nets rerouted                          12
    router violations                       0
      input hold, fast              -0.056     0.147
      input setup, slow              1.049     1.085

The working build's sign-off of ``xtc_top_r32`` gave 31 checks passed and
failed only ``record``, since ``runs/signoff.csv`` had no row for it. With
``--record`` it gave SIGNOFF PASS. The own checks gave 7 of 7.

=================================  ============  ============  ============
Figure                             3.0           3.1           3.2
=================================  ============  ============  ============
top setup / hold, SRAM bound (ns)  +0.281 /      +0.216 /      +0.281 /
                                   -0.051        +0.009        +0.111
SRAM input hold, ff, flat (ns)     -0.051        +0.190        +0.115
SRAM read, ss, flat (ns)           +0.838        +1.497        +0.838
skew, every clock sink (ns)        0.447         1.287         0.447
cells added to release 3.0         0             35            6
power, workload (mW, estimate)     107.1         107.5         107.1
=================================  ============  ============  ============


CI
==

The landing steps now cover releases 2.2 and 3.2. Their four function
runs with coverage and mutants go in background jobs beside the layout
steps, since the top's mutants alone took 9 minutes. ``make ci-bad`` ran
each new step on a broken input, and sign-off failed every one:

=====================  ==================================================  ===========================
Step                   Broken input                                        Checks failed
=====================  ==================================================  ===========================
``r32-top-early``      crossing bound into ``ahb_rdata[*]``, no such port  sdc, constrained,
                                                                           exceptions (line 133)
``signoff-top-r32``    ``shifted_correction`` with ``|`` for ``^``         bench (10 of 16), coverage,
                                                                           mutants
``signoff-quad-r3``    the same                                            bench (9 of 15), coverage,
                                                                           mutants
``signoff-top-eco2``   the same                                            bench (10 of 16), coverage,
                                                                           mutants
``signoff-quad-eco2``  the same                                            bench (9 of 15), coverage,
                                                                           mutants
=====================  ==================================================  ===========================

The bench's workload run reported the first wrong edge, for example
``vnr slot 0: expected {valid 1 pol 1 time 376}`` at cycle 21193 of release
3.2. Coverage and mutants end in ERROR once the bench fails, since they run
the same bench. The early sign-off's error names the SDC line at which the
timer stopped (``func.sdc:133: stoi``), not the missing port.
