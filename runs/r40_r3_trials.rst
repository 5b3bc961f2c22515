=================================================
r40 Release 3.0, trial syntheses of the partition
=================================================

Release 2.2's partition, synthesized again for a 10.0 ns ``clk_vec``, was
the starting point of release 3.0 (specification, section 13). Each trial
below synthesized the partition's RTL against the release 3.0 constraints
(``constraints/xtc_quad_r3_func.sdc``) and ran release 2.1's stages through
placement, with release 2.1's settings, four threads and the working tree
of 2026-12-24. The slacks are placed figures at ss with ideal clocks and
estimated wires, timed again on each placed database, by the kind of path.
The placements took their outline from the flow's own derivation, so their
sizes differ and are not release 3.0's outline (section 13.6).

Trials
======

"Split" is the number of the four adder levels ahead of the table-address
register at n+3. "Cut" means the scan feed-through was cut at synthesis
alone (``flow/r3/synth.sdc``). Every trial sorts the window edges ahead of
the add and reads the configuration through an AND-OR tree.

=====  =====  ====  ==========================  ===========  =======  =========  =========  =========  =========
Trial  Split  Cut   Other change                Synthesized  Placed   ``agg_*``  ``cfg_*``  ``vic_*``  Register
                                                (um2)        (um2)    (ns)       (ns)       (ns)       to register
=====  =====  ====  ==========================  ===========  =======  =========  =========  =========  =========
T1     2      no                                123,505      152,859  +0.128     +0.085     +0.900     +0.039
T2     3      no                                122,290      152,407  +0.044     +0.077     +0.862     +0.127
T3     4      no                                120,893      150,379  -0.940     -0.109     +0.906     -0.031
T4     4      no    five-bit compare and a      122,455      152,361  -0.936     -0.272     +0.841     -0.075
                    select tree on the
                    thermometer
T5     4      yes   as T4                       122,766      153,612  -0.732     -0.271     +0.994     +0.024
T6     4      yes                               121,524      151,102  -0.665     -0.248     +0.988     +0.206
T7     3      yes   ``cfg_addr`` registered in  122,396      151,067  +0.044     +1.713     +0.704     +0.138
                    the partition
T8     3      yes   as T7, higher synthesis     122,396      151,067  +0.044     +1.713     +0.704     +0.138
                    effort
=====  =====  ====  ==========================  ===========  =======  =========  =========  =========  =========

The pictures are ``runs/images/r40_t1.png`` to ``r40_t8.png``.

Findings
========

Synthesis reported the clock missed by 3.86 ns in T1 to T4 (its messages
are named in ``tools/README.rst``), on the RTL's feed-through from
``scan_in`` to ``scan_out``, whose port budgets add up to 13.25 ns. It then built the whole clock as if
relaxed, and the window compare of every trial came out as a ripple chain
of six gates (2.2 ns at ss):

::

    agg_coarse[41] (in)                    1.228
    input1279/X (buf_1)           0.748    1.976
    _12586_/Y (o211ai_1)          0.366    2.750
    _12587_/Y (o221ai_1)          0.361    3.112
    ...
    _13777_/SUM (fa_1)            1.220    7.804
    _13810_/SUM (fa_1)            1.200    9.004

With the feed-through cut (T5 to T8) the estimate missed by 0.24 ns only.
Four adder levels ahead of n+3 missed by 0.67 to 0.94 ns in every form
(T3 to T6). The rewritten compare and select tree of T4 and T5 gained
nothing over T3 and T6 and cost 1,240 um2, so it was dropped. Three levels
ahead of the register met (T2, T7), for 28 more flops than four, and two
levels (T1) cost another 1,200 um2 for no gain. The configuration read
from ``cfg_addr`` missed by up to 0.27 ns until the address was taken into
a register in the partition (T7), since the engine holds it from the cycle
before the request.

T8 asked for a higher synthesis effort. The tool built both and kept the
medium build, so T8's netlist and layout equal T7's byte for
byte.

Next
====

T7 became release 3.0's partition RTL. The flow of run r42 lays it out in
release 3.0's outline with the cut at synthesis at both levels.
