=============================================
r17 Sign-off of both levels, reshaped outline
=============================================

Both levels were built from commit bbe2c26, with the reshaped partition (run
r11), the two-sided clock balance and larger clusters of the top's tree (run
r14, commits c170ca3 and bae5ada), and the ECO stage (run r16). The sign-off
command ran whole on each level, the partition first, with ``--record``, and
the project's own checks ran on the same layouts. The outline goals of both
levels are met.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS xtc_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's ECO stage had nothing to repair, and its final DEF and
timing views are the same bytes as those of the build before the stage.
At the top the ECO stage found fast-corner hold at +0.062 ns, under the
0.12 ns margin, and repaired it:

.. code-block:: text

                                  before        after
   hold WNS fast                   0.062        0.153 ns
   hold buffers added                172
   cells resized                      97
   nets rerouted                     469
   router violations                   0

The figures of the two runs and of the own checks are listed below.

==========================================  ==============  ==============
Figure                                      xtc_quad        xtc_top
==========================================  ==============  ==============
Die                                         1,018.44 x      2,281.6 x
                                            288.32 um       1,942.08 um
Die area (goal)                             293,637 um2     4,431,050 um2
                                            (300,000)       (4,480,000)
Setup slack, func, ss                       +0.708 ns       +0.382 ns
Hold slack, func, ss / ff                   +0.336 /        +0.472 /
                                            +0.156 ns       +0.146 ns
Hold slack, shift, ff                       +0.093 ns       +0.144 ns
Clock latency (mean) / skew, own sinks      1.674 /         3.801 /
                                            0.100 ns        0.424 ns
Clock slew at tt                            130 ps          137 ps
Static IR drop                              0.008%          0.033%
Power, workload (estimate at the top)       5.89 mW         91.8 mW
Mutants caught                              90%             96.7%
Router violations                           0               0
==========================================  ==============  ==============

.. code-block:: text

   PASS flat_timing_func_ss setup +0.431 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +0.431 hold +0.920
   PASS flat_timing_func_ff setup +2.584 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +4.426 hold +0.225
   PASS flat_timing_shift_ss setup +18.188 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +18.188 hold +0.920
   PASS flat_timing_shift_ff setup +25.667 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +25.667 hold +0.225
   PASS targets 8/8
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)

The project's target check gave utilization 53.8%, a widest plain channel
of 12.0 um (each partition's outer short edge to the die edge), 4.111 ns of
insertion, 0.381 ns of skew within an instance and across the block, tap
arrivals 0.010 ns apart, and hold buffers at 0.03% of the partition's and
1.59% of the top's cell area.

The clock slew at the top is 137 ps against sign-off's 150 ps at tt, the
nearest figure to its limit. The top's power rests on the SRAMs' typical
view (79.7 mW of the 91.8 mW) and is an estimate, as are the slacks of
paths through the SRAMs. The one surviving mutant at the top is the one
listed in the testbench notes.
