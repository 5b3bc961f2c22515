=========================
r20 Release 1.0 (36cd5d4)
=========================

Release 1.0 is commit 36cd5d4 on main. A fresh clone of it beside the
project's folder, with an empty build folder, ran ``make signoff THREADS=8``
and then ``make handoff THREADS=8``, in 21 minutes. The verdict lines of both
levels and the lines of the own checks are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xtc_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS flat_timing_func_ss setup +0.431 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +0.431 hold +0.920
   PASS flat_timing_func_ff setup +2.584 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +4.426 hold +0.225
   PASS flat_timing_shift_ss setup +18.188 ns (TNS 0.000), hold +0.492 ns (TNS 0.000), crossing setup +18.188 hold +0.920
   PASS flat_timing_shift_ff setup +25.667 ns (TNS 0.000), hold +0.153 ns (TNS 0.000), crossing setup +25.667 hold +0.225
   PASS targets 8/8
   PASS scan_shift 19/19 chains intact
   PASS reset_x control 158/158 known, fields 103/103 known (resets 4 clk_vec and 5 clk_fab periods)
   own-checks: 7 passed, 0 failed
   handoff: 25 files in build/handoff

The hand-off folder holds the 25 views that the integration notes list,
each named in ``MANIFEST.txt`` with its stage, the commit 36cd5d4 and its
SHA-256. No port arc of the top's Liberty views passes through an SRAM, so
no pin is marked as an estimate. The marking was seen to work on a run in
which the input buffers stood in for the SRAM pins, where it marked 255
ports. The GDS files carry the time at which they were streamed, so their
checksums differ from one build to the next.

The figures of the release are listed below. The excerpts of the flat
timing and clock reports are in ``r20_reports.rst``.

==========================================  ==============  ==============
Figure                                      xtc_quad        xtc_top
==========================================  ==============  ==============
Die                                         1,018.44 x      2,281.6 x
                                            288.32 um       1,942.08 um
Die area (goal)                             293,637 um2     4,431,050 um2
                                            (300,000)       (4,480,000)
Cells, routed                               11,562          27,520
Utilization                                 53.8%           n/a
Setup slack, func, ss / ff                  +0.708 /        +0.382 /
                                            +3.289 ns       +2.566 ns
Hold slack, func, ff                        +0.156 ns       +0.146 ns
Hold slack, shift, ff                       +0.093 ns       +0.144 ns
Clock latency (mean) / skew, own sinks      1.674 /         3.801 /
                                            0.100 ns        0.424 ns
Clock slew at tt                            130 ps          137 ps
Static IR drop                              0.008%          0.033%
Power, workload (estimate at the top)       5.89 mW         91.8 mW
Mutants caught, all / control               29 of 30 /      29 of 30 /
                                            20 of 20        20 of 20
Line and branch coverage                    100% / 100%     100% / 100%
Router violations                           0               0
==========================================  ==============  ==============

Paths through the SRAMs rest on their typical-only view, so the top's slacks
on them and its power are estimates. Not run: an ATPG pattern set (the
stuck-at coverage of the scan test is unknown), and a density check of the
layers (the sign-off command's DRC notes that density was not checked).
