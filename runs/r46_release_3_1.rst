==============================
r46 Release run of release 3.1
==============================

Release 3.1 is commit a3586b4. This run built it from a clean clone with an
empty build folder on 2026-12-25, with ``THREADS=8`` and ``SIGNOFF_JOBS=4``,
on 12 of the 15 cores, and ran the steps below one after the other. The
commit holds every release, so this run covers releases 1.0 to 3.1 and all
thirteen sign-off configurations, every top with the SRAMs bounded at ss and
ff (specification, section 14).

=============================  ====  ========  =============================================
Step                           Exit  Time (s)  Result
=============================  ====  ========  =============================================
``make signoff``               2     7,013     11 SIGNOFF PASS, ``xtc_top_r2`` and
                                               ``xtc_top_r3`` SIGNOFF OPEN, ``xtc_top_r31``
                                               FAIL on its record only; own checks of the
                                               seven releases passed or OPEN
``make handoff``               0     52        release 3.1's views, 35 files, SDC check
                                               refused its 4 broken inputs
``make handoff-timing``        2     111       the comparison looked figures up under the
                                               SRAM view's path (below)
``make handoff-timing-bad``    2     40        the same fault
``release-1.1-checksums``      0     59        8 of 8 equal to run r22, a changed one refused
``release-2.0-checksums``      0     57        8 of 8 equal to run r32, a changed one refused
``release-2.2-checksums``      0     60        8 of 8 equal to run r39, a changed one refused
``release-3.0-checksums``      0     57        8 of 8 equal to run r45, a changed one refused
``make sram-retime``           143   51        stopped, since the working build had made
                                               the table below on the same layouts
``make correlation``           0     1         releases 1.0 to 3.0
``make r3-pictures``           0     6         both levels of release 3.0
=============================  ====  ========  =============================================

Two faults of the release commit showed. Release 3.1's power had been
recorded in ``runs/signoff.csv`` as 78.1 mW from a working build whose
partition report did not match its partition GDS, so the partitions' power
was left out. The record check failed on the 107.5 mW of this run. The
figure was recorded from this run (``--only power --record``) and the top's
sign-off repeated on the same build. ``scripts/handoff_timing.py`` took the
sign-off corner of each session from the field that now names the SRAM
view. Commit e95476d mends it, and both hand-off timing targets were run
again on this build with it.

==============================  ====  =============================================
Step, repeated                  Exit  Result
==============================  ====  =============================================
``signoff run xtc_top_r31``     0     SIGNOFF PASS, 32 checks
``make handoff-timing``         0     10 of 10 figures within 5 ps (4.5 ps at most)
``make handoff-timing-bad``     0     4 of 4 broken inputs refused
==============================  ====  =============================================


Sign-off
========

The verdict lines are below. Every run compared its figures with
``runs/signoff.csv``, which the timing runs of the bound had renewed for
the tops (``--only timing --record``) and a full run of release 3.1 had
written, and found them within 2%.

::

    SIGNOFF PASS xtc_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_r2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN xtc_top_r2 (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_r21: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_r21: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_quad_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xtc_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xtc_quad_r3: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN xtc_top_r3 (not signed off): 31 passed; open: slack; not applicable: rebuilt, faults
    SIGNOFF FAIL xtc_top_r31 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_top_r31: 32 passed; not applicable: rebuilt, faults      (repeated)

The own checks gave, release by release from 1.0 to 3.1:

::

    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 6 passed, 1 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 5 passed, 2 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed

``signoff/pending`` lists what fails under the bound: release 3.0's hold at
ff in both modes (-0.051 ns, ``u_config_engine.table_select[4]`` to
``u_table4.u_sram/web0``) and release 2.0's setup at ss (-0.095 ns,
``u_table6.u_sram/dout0[3]`` to ``u_config_engine.response_rdata[3]``), each
as a sign-off row and as a row of its flat timing. The own checks report
those three flat timing sessions as OPEN.

Release 3.1's DEF is byte for byte the one of the working build that made
the SRAM table below (9572faab7a612d7d).

The figures of release 3.1 are listed below. Its top equivalence proof
(``make r31-top-equivalence``) gave EQUIVALENT, and release 2.1's routed top
was refused.

===============================  =============================================
Figure                           Release 3.1
===============================  =============================================
top setup / hold, all corners    +0.216 / +0.009 ns (SRAM bound)
partition setup / hold           +0.298 / +0.133 ns (release 3.0's)
ECO                              16 ``clkbuf_8``, 19 ``dlygate4sd3_1``, 68 nets
                                 routed again, no router violation
insertion delay, skew            4.151 ns, 0.498 ns (release 3.0: 4.056, 0.432)
tap arrivals                     within 0.053 ns
hold buffers, top                2.00% of cell area
power, workload                  107.5 mW (estimate)
===============================  =============================================


SRAM slacks before and after the bound
======================================

``make sram-retime`` timed every release flat in the functional mode with
the kit's view under the constraints' derate, as releases 1.0 to 3.0 were
signed off, and with the bounded views. The table below is its output
(slacks in ns), from the working build whose layouts are those of this
run. Release 3.1 is the fix of release 3.0.

::

    release  corner  read kit  read_hold kit  input_setup kit  input_hold kit  flat kit  read bound  read_hold bound  input_setup bound  input_hold bound  flat bound
        1.0      ss    +0.697         +7.251           +4.184          +1.041      PASS      +0.221           +1.272             +4.065            +0.353        PASS
        1.0      ff    +3.980         +6.725           +9.363          +0.350      PASS      +4.222           +0.308             +9.363            +0.049        PASS
        1.1      ss    +0.697         +7.254           +4.184          +1.041      PASS      +0.221           +1.275             +4.065            +0.353        PASS
        1.1      ff    +3.980         +6.726           +9.363          +0.350      PASS      +4.222           +0.309             +9.363            +0.049        PASS
        2.0      ss    +0.396         +6.956           +3.480          +1.086      PASS      -0.095           +1.060             +3.361            +0.398        OPEN
        2.0      ff    +3.943         +6.618           +9.428          +0.391      PASS      +4.193           +0.233             +9.428            +0.090        PASS
        2.1      ss    +0.493         +6.948           +3.857          +1.022      PASS      +0.008           +1.106             +3.738            +0.334        PASS
        2.1      ff    +3.913         +6.600           +9.421          +0.365      PASS      +4.185           +0.235             +9.421            +0.064        PASS
        2.2      ss    +0.493         +6.958           +3.856          +1.022      PASS      +0.008           +1.116             +3.737            +0.334        PASS
        2.2      ff    +3.913         +6.601           +9.421          +0.365      PASS      +4.185           +0.238             +9.421            +0.064        PASS
        3.0      ss    +1.317         +5.303           +1.177          +0.795      PASS      +0.838           +0.616             +1.058            +0.107        PASS
        3.0      ff    +3.254         +5.270           +7.011          +0.250      PASS      +3.500           +0.115             +7.011            -0.051        OPEN
        3.1      ss    +1.976         +5.129           +0.692          +1.360      PASS      +1.497           +0.412             +0.573            +0.672        PASS
        3.1      ff    +3.507         +5.181           +6.819          +0.491      PASS      +3.753           +0.009             +6.819            +0.190        PASS

Under the bound the read slack falls by 0.2 to 0.5 ns at ss and the input
hold by 0.3 ns at ss and ff, because the measured hold at the SRAM pins is
0.175 ns at ff and 0.525 ns at ss, against the view's -0.056 ns. The read
hold is the new arc for the old word lost after the next rising edge.
Release 3.1's read hold at ff is +0.009 ns, the thinnest figure of the
release: its delay cells were sized on the flow's extraction to a margin of
0.05 ns, and sign-off's parasitics take 41 ps of it.

SRAM measurement
================

The input decks ran at all four corners in under three minutes each
(``make sram-input-flops``); their table is in the specification, section
14.2. The whole-macro read and setup decks (``make sram-measure``) ran three
times without a result: the kit's bitcell subcircuits stopped netlist
reading at 2,690 of 8,192 cells after 46 minutes, a DC operating point did
not finish in 15 minutes, and the third set ended still reading the netlist
after about 55 minutes, when the runs were stopped. ``make sram-results``
therefore fails, and ``sram/measurements.csv`` lists these decks as not run.
``read_results.py`` was seen to fail on a cut output, ``sram_views.py`` on a
figure whose deck did not run (``make sram-views-bad``) and
``sram_retime.py`` on a missing session.

Not run or open
===============

- The access time of the macro is not measured. The bound's late delays at
  ss rest on the view times the cell ratio of 2.155 alone.
- Rows 48 to 50 of the design review stay open, since no level was laid out
  anew.
- ``make correlation`` compares the flow with sign-off for releases 1.0 to
  3.0 only. Release 3.1's ECO reports its SRAM slacks on the flow's
  extraction, which lie within 73 ps of the flat timing above, and writes
  no full timing report.
- The top's skew within the instance rose to 0.498 ns against 0.5 ns, from
  the load of the new buffers on the tree.
