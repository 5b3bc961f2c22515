==============================
r48 Release run of release 3.2
==============================

Release 3.2 is commit a90e53a. This run built it from a clean clone with an
empty build folder on 2026-12-25, with ``THREADS=8`` and ``SIGNOFF_JOBS=4``,
and ran the steps below one after the other. The commit holds every release
that the build makes, so this run covers releases 1.0 to 3.0 and 3.2 and all
thirteen sign-off configurations, every top with the SRAM views of
specification section 14 at ss, tt and ff.

=============================  ====  ========  =============================================
Step                           Exit  Time (s)  Result
=============================  ====  ========  =============================================
``make signoff``               0     6,477     11 SIGNOFF PASS, ``xtc_top_r2`` and
                                               ``xtc_top_r3`` SIGNOFF OPEN under their
                                               pending rows; own checks of the seven
                                               releases passed or OPEN
``make handoff``               0     74        release 3.2's views, 37 files with the
                                               manifest, SDC check refused its 4 broken
                                               inputs
``make handoff-timing``        0     171       10 of 10 figures within 0.1 ps
``make handoff-timing-bad``    0     55        4 of 4 broken inputs refused
``release-1.1-checksums``      0     139       8 of 8 equal to run r22, a changed one refused
``release-2.0-checksums``      0     48        8 of 8 equal to run r32, a changed one refused
``release-2.2-checksums``      0     65        8 of 8 equal to run r39, a changed one refused
``release-3.0-checksums``      0     50        8 of 8 equal to run r45, a changed one refused
``make ci-superseded``         2     424       25 of 26 steps; ``eco1-model`` found no
                                               pytest in the release shell's Python
``make ci-bad``                0     350       5 of 5 broken inputs refused
``make -j 4 sram-retime``      0     345       the table below
``make correlation``           0     1         releases 1.0 to 3.0
``make r3-pictures``           0     4         both levels of release 3.0
=============================  ====  ========  =============================================

``make ci-superseded`` was repeated on the same build in CI's environment
(``env -i`` with the system's ``python3``, which has Debian's pytest), and
passed 26 of 26 steps in 394 s.

Release 3.2's DEF is byte for byte the one of the working build of run r47
(45a82cd24cd4ba32), and so are release 3.0's partition and release 2.2's
top.


Sign-off
========

Every run compared its figures with ``runs/signoff.csv`` and found them
within 2%. The verdict lines are below.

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
    SIGNOFF PASS xtc_top_r32: 32 passed; not applicable: rebuilt, faults

Every top's electrical check held the SRAMs' ``addr0``, ``addr1`` and
``wmask0`` to the views' 0.5 ns. Release 3.2's worst at ss is
``u_table3.u_sram/addr0[9]`` at 0.386 ns (``max_slew.rpt``). The own checks
gave, release by release from 1.0 to 3.0 and then 3.2::

    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 6 passed, 1 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed
    own-checks: 5 passed, 2 open, 0 failed
    own-checks: 7 passed, 0 open, 0 failed

Each release's broken inputs were refused, the SRAM pin 0.6 ns ahead of the
registers among them (``refused sram_early: FAIL targets 8/9 skew within an
instance: 0.600 ns``). Release 3.2's routed top was proved equal to its RTL,
and release 2.1's routed top was refused.


Skew over every clock sink
==========================

The targets check now counts the SRAM clock pins at their rising edge. Every
release meets both targets, as listed below (ss, ns).

=======  ================  ================  ==========================================
Release  Within the top    Across the block  Earliest sink
=======  ================  ================  ==========================================
1.0      0.424             0.424             a register of the configuration engine
1.1      0.424             0.424             the same
2.0      0.495             0.495             ``u_table2.u_sram/clk0``
2.1      0.416             0.416             a crossbar register
2.2      0.416             0.416             a crossbar register
3.0      0.447             0.447             ``u_table2.u_sram/clk0``
3.2      0.447             0.447             ``u_table2.u_sram/clk0``
=======  ================  ================  ==========================================


Figures of release 3.2
======================

===============================  =============================================
Figure                           Release 3.2
===============================  =============================================
top setup / hold, all corners    +0.281 / +0.111 ns (SRAM bound)
partition setup / hold           +0.298 / +0.133 ns (release 3.0's)
flat timing, ss and ff           setup +0.282, hold +0.111 ns
SRAM read / input hold, flat     +0.838 ns (ss) / +0.115 ns (ff)
ECO                              6 ``dlygate4sd3_1``, 12 nets routed again, no
                                 router violation
insertion delay, skew            4.056 ns, 0.447 ns over every clock sink
tap arrivals                     within 0.059 ns
hold buffers, top                2.00% of cell area
power, workload                  107.1 mW (estimate)
===============================  =============================================

SRAM slacks before and after the bound
======================================

``make sram-retime`` timed every release flat in the functional mode with
the kit's SRAM view under its derate and with the bounded views. The worst
SRAM slacks (ns) are listed below.

=======  ======  ========  =========  ==========  ==========  ========  =========  ==========  ==========
Release  Corner  Read,     Read       Input       Input       Read,     Read       Input       Input
                 kit       hold, kit  setup, kit  hold, kit   bound     hold,      setup,      hold,
                                                                        bound      bound       bound
=======  ======  ========  =========  ==========  ==========  ========  =========  ==========  ==========
1.0      ss      +0.697    +7.251     +4.184      +1.041      +0.221    +1.272     +4.065      +0.353
1.0      ff      +3.980    +6.725     +9.363      +0.350      +4.222    +0.308     +9.363      +0.049
1.1      ss      +0.697    +7.254     +4.184      +1.041      +0.221    +1.275     +4.065      +0.353
1.1      ff      +3.980    +6.726     +9.363      +0.350      +4.222    +0.309     +9.363      +0.049
2.0      ss      +0.396    +6.956     +3.480      +1.086      -0.095    +1.060     +3.361      +0.398
2.0      ff      +3.943    +6.618     +9.428      +0.391      +4.193    +0.233     +9.428      +0.090
2.1      ss      +0.493    +6.948     +3.857      +1.022      +0.008    +1.106     +3.738      +0.334
2.1      ff      +3.913    +6.600     +9.421      +0.365      +4.185    +0.235     +9.421      +0.064
2.2      ss      +0.493    +6.958     +3.856      +1.022      +0.008    +1.116     +3.737      +0.334
2.2      ff      +3.913    +6.601     +9.421      +0.365      +4.185    +0.238     +9.421      +0.064
3.0      ss      +1.317    +5.303     +1.177      +0.795      +0.838    +0.616     +1.058      +0.107
3.0      ff      +3.254    +5.270     +7.011      +0.250      +3.500    +0.115     +7.011      -0.051
3.2      ss      +1.317    +5.303     +1.177      +1.187      +0.838    +0.616     +1.058      +0.499
3.2      ff      +3.254    +5.270     +7.011      +0.416      +3.500    +0.115     +7.011      +0.115
=======  ======  ========  =========  ==========  ==========  ========  =========  ==========  ==========

Release 3.2 takes release 3.0's input hold at ff from -0.051 to +0.115 ns
and leaves every other SRAM slack as it was. Release 2.0's read miss at ss
(-0.095 ns) stays listed in ``signoff/pending``.


Not run
=======

The whole-macro SPICE decks of the SRAM (``make sram-measure``) were not
run, so the read access at ss still rests on the cell ratio. Release 3.1's
layout was not built, since its scripts are outside the build.
