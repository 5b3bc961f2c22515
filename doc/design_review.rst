===========================
Manizales-XTC Design Review
===========================

--------
1 Review
--------

The architecture was worked through with concrete cases before design work
began. The cases covered area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Each row of the table is a fault shown by a failing case.
Rows 1 to 10 were found on the first architecture, and rows 11 to 13 on the
architecture with those fixes in place. Row 14 was found after release 1.0 and
is fixed by ECO 1 in release 1.1. Row 15 was found in the sign-off of release
1.1 and is fixed in the top's sign-off configuration. Rows 16 and 17 were found
in the checks and hand-off of release 1.1, and are fixed in the scripts with no
change of layout. Rows 18 to 20 are the risks of release 2.0's smaller outline,
each shown by a trial layout that failed (runs r25 to r28) rather than by a
review before the layout. Rows 21 and 22 were found in the closure and
release run of release 2.0 (runs r29 and r30). Rows 24 to 27 were found in
the review of release 2.0's flow and are fixed for releases 2.1 and 2.2.
Rows 28 to 31 are the risks of release 2.1's spare cells, and rows 32 to 36
those of ECO 2 in metal alone; rows 32 and 33 were found on release 2.1's
first pool (run r35) and are fixed by its revised pool (run r37), and rows
34 to 36 were found in the route of ECO 2 on it (run r38). Rows 37 to 41
are the findings of the review of releases 2.1 and 2.2, fixed in release
3.0, and rows 42 to 46 were found in release 3.0's trials and layouts (runs
r40 to r44). Rows 47 to 52 are the findings of the review of release 3.0:
row 47, the SRAM's timing at the sign-off corners, is fixed by release 3.2,
and rows 48 to 50 stay open until a level is laid out anew. Rows 53 to 55
are the findings of the review of release 3.1, which release 3.2 fixes.
Every fix listed has been taken into the specification.

The last column names the runs that cover each row. Testbench runs are named by
their ``+test=`` argument, and every one of them passes on the RTL. Layout runs
are named by the number of their run record (rNN), or as in the specification,
section 12 (partition first full pass, top first placement).

----------
2 Findings
----------

The results are listed below.

===  ==================================================  ========  ===============================================  ==================================================
No.  Failing case                                        Severity  Fix or reason for none                           Covered by
===  ==================================================  ========  ===============================================  ==================================================
1    With DESKEW 0, a rise at t = 1008 with correction   medium    The carried edge always leaves first, and a      ``+test=directed`` with a carried rise and an
     +15 is carried to 127 of the next period, whose               later edge that would come earlier takes its     earlier-corrected fall, and with DESKEW writes in
     own fall at t = 8 with correction -15 lands at                time in release 1.0, or 8 steps after it from    traffic, checked against the reference model.
     121. Sorting by time sends the fall first and the             release 1.1 (row 14). Source order and time      Passes.
     pin ends high. A DESKEW write in traffic does the             order both hold (specification, section 2.7).
     same with wider pulses.
2    The window sums were one bit too narrow.            medium    Sums and compares are 7-bit signed               ``+test=directed`` at victim coarse 0 and 31 with
     coarse(v) = 31 with an edge of +8 gives 39, which             (specification, section 2.3).                    the extreme edges, checked against the reference
     wraps to -25 in 6 bits, so an aggressor at delta                                                               model. Passes.
     0 takes a higher bucket. coarse(v) = 0 with an
     edge of -8 read unsigned gives 56, which delta 0
     never reaches.
3    The SRAM blocks left no room for the far ports.     high      Channels of 60 um between macros, with tap       Global route of the top with no overflow at the
     Four 455.3 x 446.46 um macros in a 930 x 920 um               rows for the pin buffers. Blocks of              macros, and slew and capacitance clean at the SRAM
     block leave 19 um and 27 um in all, while about               970.6 x 952.92 um, and the outline derived       pins of the routed top pass (runs r07 and r17).
     62 signals cross the middle channel and read                  again (specification, section 8.2).
     data may drive only 27.6 fF.
4    An aggressor edge in the previous period is never   low       None. Looking one period back needs a tenth      ``+test=directed`` with this case, expecting a
     seen. Channel 6 has an edge at {31,31} in period              cycle of latency. The specification states the   zero term. Passes.
     20 and victim channel 5 one at {0,0} in period                limit (section 2.8).
     21, 12 ps later, but the gather for period 21
     finds channel 6 invalid.
5    A reset synchronizer lost the first transfer after  high      Both resets are released on a rising edge of     ``+test=reset_vec`` with a sequencer event in the
     reset. ``rst_fab_n`` rises and the first address              their own clock by the chip's reset controller   first cycle after release, and ``+test=reset_fab``
     phase is sampled while the synchronized reset is              and are timed. The first event and the first     with an AHB transfer at the first ``clk_fab`` edge
     still low, so the slave answers OKAY and never                transfer after release are accepted.             with ``rst_fab_n`` high. Both pass.
     performs the write. The sequencer port loses two
     cycles of events the same way.
6    Resets cleared the held fields of the crossing      high      Only ``req``, ``ack``, the synchronizers and     ``+test=reset_vec``, ``+test=reset_fab`` and
     while the other domain sampled them. The vector               the state machines are reset. An interrupted     ``+test=reset_both``, each reset at its minimum
     side takes address and data at the edge at which              transfer is performed once or not at all and     length in each cycle of a transfer, from a random
     ``rst_fab_n`` clears them and writes mixed bits to            answered with ERROR or its correct response.     start state. All pass.
     an entry that was never addressed. A vector reset             The minimum reset lengths are derived
     clears ``ack`` and read data, and the fabric side             (specification, section 6.3).
     returns OKAY with cleared data.
7    An asynchronous vector reset changed SRAM inputs    medium    Registers that drive SRAM pins or the ``vnr_*``  ``+test=reset_table``, a vector reset in each
     inside their setup window. A table write drives               ports have no asynchronous reset. Selects and    cycle of a run of table writes, with read-back of
     addr0 = 0x3A5 when ``rst_vec_n`` falls 0.1 ns                 valids clear on a clock edge, and address,       the written entries and of the same entries of the
     before the macro's edge. If only addr0[9] clears,             data and time fields have no reset. The          partner channel. Passes. The rule was checked by
     the entry lands in the other channel's table and              AHB-Lite outputs reset asynchronously with       reading the RTL, and each such register is listed
     survives. Output time fields can clear inside the             HRESETn, for the reason given in the             in the specification, section 6.1. No structural
     verniers' window in the same way.                             specification, section 6.1.                      check tool was run.
8    The one-cycle path into the table-address register  high      The n+3 register holds the sum in carry-save     Routed timing of ``xtc_quad`` at ss with scan,
     had no margin. At ss, 1.60 V, 100 C it sums to                form, and the carry-propagate add and            clock gates, OCV and uncertainty gives +1.076 ns
     11.8 ns (specification, section 11.1) against                 saturation move to the path to the SRAM. The     on the path from ``agg_*`` to the sum (partition
     12.15 ns less about 0.8 ns of OCV.                            window sums are sorted one stage earlier, so     first full pass). From the top, the path from the
                                                                   the weight select is one-hot. The latency is     crossbar register into ``agg_coarse`` of
                                                                   unchanged.                                       ``u_quad3`` misses by 0.044 ns (top first
                                                                                                                    placement), +0.599 ns routed (run r07).
9    Sizing the partition from the first netlist         medium    The core is sized from the synthesized area      Utilization of the routed ``xtc_quad`` is 53.8%,
     overshoots 54%. A sixth of the cells are flops, so            with a growth factor measured on a routed        within the 53.5% to 54.5% that the project's
     scan adds 11 to 13% of area, and the tree, repair             partition, 1.258 (specification, section 11.2).  target check holds (runs r11 and r17).
     and taps add 7 to 10 points. A core sized at 54%
     of the first netlist ends at 61 to 71%.
10   A plain channel beside the spine was wider than     low       The partitions close on the spine, and each      The project's target check of every side of every
     30 um. With 920 um partitions in a 2,140 um                   is long enough to end within 30 um of the die    partition: 5.06 um beside the spine and 12.0 um
     outline, 70 um west of the spine and 10 um east of            edge (specification, section 8.1).               at the die edge (run r17).
     it were plain.
11   Asynchronous assertion of ``rst_vec_n`` 0.1 ns      high      The reset controller asserts each reset on a     ``+test=reset_vec`` and ``+test=reset_table`` pass.
     before a ``clk_vec`` edge clears the handshake                rising edge of its own clock as well, and the    The recovery, removal and synchronous clear paths
     state while the port-0 address, select and write              assertion is timed (recovery and the             of ``xtc_quad`` pass in its routed timing at both
     registers, which have no reset, load. A byte can              synchronous clear paths) into the registers      corners (partition first full pass). Those of the
     then be written to an unrelated entry.                        that drive SRAM pins and output ports.           routed top pass (run r07).
     ``vnr_valid`` is exposed in the same way.
12   Scan cannot observe the table-address adders, the   high      While ``test_mode`` is 1, ``xtc_table_ram``      ``+test=test_mode`` passes, and the shift-mode
     saturation or the SRAM port logic. With                       returns each port's address XOR its other        timing of ``xtc_quad`` passes at both corners
     ``test_mode`` 1 every SRAM is deselected, and                 inputs as read data, so scan capture sees them   (partition first full pass). The scan shift
     those results go only to SRAM pins.                           (specification, section 5). Capture              simulation through every chain and the shift-mode
                                                                   (``test_mode`` 1, ``scan_en`` 0) is timed in     timing of the top pass (run r07).
                                                                   the shift mode, where ``scan_en`` is left free.
13   The east SRAM column touched the east die edge.     high      An east strip of 60 um, an outline of            The project's floorplan check of the outline and
     60 + 971 + 220 + 971 = 2,222 um in an outline of              2,281.6 um, and the spine and partitions         macro clearances, and global route of the top,
     2,220 um leaves no room for the far-port wires                centred (specification, section 8.2).            without overflow (runs r07 and r17).
     and pin buffers of ``u_table3`` and ``u_table7``.
14   The pin timing verniers take a second edge of one   medium    ECO 1: slot 2v+1 leaves at max(t_E, t_C + 8),    ``+test=directed`` in all 16 channels at t_C - 1,
     period only 8 fine steps (97.7 ps) or more after              so the pair is at least 8 steps apart and        t_C, t_C + 7, t_C + 8 and t_C + 9, 765 against 0,
     the first. In the case of row 1, release 1.0                  stays in its period (t_C + 8 is at most 773).    lone edges, both polarities, BYPASS set and
     emits 127 and 127, and the fall is lost. An own               Lone edges are not moved (specification,         clear, checked against the patched model, and the
     edge at t_C + 3 leaves at t_C + 3, and is lost                section 2.7). The change is a patch of the       testbench's own check of the gap on the ports in
     too.                                                          routed release 1.0 partition.                    every run. Passes (runs r21 and r22).
15   The top's sign-off of release 1.1 could not pass.   medium    The configuration of the release 1.1 top reads   ``xtc_top_eco1`` gives SIGNOFF PASS, 31 checks
     ECO 1 leaves the top's layout byte for byte                   release 1.0's DEF with the GDS that merges the   passed (run r23). The two DEFs are equal (run
     release 1.0's, and its ``[frozen]`` table asked               patched partition's, and has no ``[frozen]``     r22).
     sign-off to compare that layout with itself. Run              table and no added-cell goal. ``make
     r22 stopped with ``frozen.start is the final                  eco1-top-unchanged`` records that the ECO stage
     layout itself``, and the goal of no added cell                wrote the same DEF.
     had no figure.
16   Flat timing and the top's hand-off Liberty views    medium    Flat timing and the hand-off views of both       Own checks of releases 1.0 and 1.1 with their
     read the flow's own extraction, which lacks the               levels read each level's sign-off SPEF of the    refused thin and missing parasitics, ``make
     kit's via cut resistances. On it, release 1.0's               corner, each view in a session with one corner,  handoff``, and ``make handoff-timing`` within 0.3
     hand-off folder timed up to 0.113 ns off the top's            and a missing SPEF fails. The flow's partition   ps, which refuses the figures of the top's own
     sign-off in setup at ss (run r22), and flat hold              views stay, so no layout changes. The hand-off   sign-off run (run r24).
     at ff reads +0.153 ns against +0.146 ns on the                timing is compared with sign-off's timing of
     sign-off parasitics.                                          the hand-off views.
17   The hand-off manifest of release 1.1 named release  low       ``HANDOFF_RELEASE`` selects the level folders,   ``make handoff`` of release 1.1 (run r24). Release
     1.0's stages: fill (``flow/top/final.tcl``) for               the sign-off runs and the stage of each GDS,     1.0's hand-off was not built, and its stage
     the top's netlist, which ``flow/eco1/top_eco.tcl``            abstract and netlist, and the manifest states    arguments were read with ``make -n``.
     wrote again, and fill alone for the patched                   the release. A missing or unknown stage stops
     partition's netlist.                                          the manifest.
18   The crossbar bands of the release 2.0 outline       high      Soft blockages close the spine between the       Global route of the outline taken without a short
     overflowed where the spine meets them. With 140 um            partitions and both strips to logic, so the      gcell edge, and detailed routing without a
     bands the placer filled the spine between the                 crossbar stays in the bands. The bands are       violation (run r28, trial T8). The trials that
     south partitions with 928 crossbar gates, 501                 160 um, and the partition keeps release 1.0's    failed are in runs r25 and r28. The release run.
     repair buffers and 127 output register flops, and             slice pin order at 1.84 um (specification,
     global routing found 22% of the die over capacity,            section 8.3).
     up to 416% beside ``u_quad3``. At 150 um the
     junction still reached 187%, and with the
     ``vic_*`` and ``out_*`` pins grouped at the spine
     end it reached 216% at 160 um.
19   The spine's south pin row does not fit a narrower   high      The spine stays 180 um, where the pins fit and   Global route of the 160 um spine (run r26) and of
     spine. The 384 ``vnr_*`` pins at 0.46 um need                 the 430 north-south signals take 73% of 587      the outline taken, without a short gcell edge
     176.6 um, and with a 160 um spine global routing              tracks. No bus moves to the macro channels,      (run r28). The release run.
     overflowed at that row, up to 204%.                           since a narrower spine would not hold its pin
                                                                   row (specification, section 8.3).
20   The narrower strips and channels crowd the          medium    Soft blockages close the strips to logic, as     Global route of outline 1 with the strips closed
     far-port wiring. Band logic that the placer spread            the middle channels are, so only repair puts     (run r25, trial T2), the H-tree stage at 30 um
     into the 30 um strips overflowed beside                       buffers there. The column channels stay 40 um,   (run r27), and the routed outline taken, with no
     ``u_table3`` (292%, 1,119 gcell edges short). With            and every H-tree jog is 11 um, which covers a    slew violation left after its ECO (run r28). Its
     30 um column channels a tap cell took the mirrored            buffer moved by its own width and a tap          tightest place after repair is in the west strip
     place of the east H-tree branch buffer, and its               (9.7 um). Every strip and channel keeps tapped   beside the AHB-Lite pins, without a short edge.
     jog to its track fell to 0.24 um, under the 1 um              rows for the pin buffers (specification,         The release run.
     minimum of met3.                                              sections 8.3 and 9).
21   The layout tool's extraction timed the release 2.0  high      The release 2.0 top is extracted by OpenROAD,    Sign-off of the top at +0.038 ns against the
     top's config read-back 0.48 ns more optimistic                as sign-off extracts it, after routing and at    flow's +0.036 ns (runs r29 and r30). The partition
     than sign-off's extraction, so its ECO stopped at             the end. Its flow and sign-off slacks then       keeps the layout tool's extraction, which reads
     +0.215 ns and sign-off read -0.144 ns. On the                 agree within 2 ps at func ss.                    0.24 ns pessimistic (run r30).
     partition the same tool reads 11% more capacitance
     than sign-off.
22   Release 2.0's first release run (r30) left 34.5 um  medium    The north pins stand at 0.69 um, so their row    Own targets check on sign-off's parasitics: 15.2
     without cells beside ``u_quad0`` in the north                 spans 134 um of the gap; the clock-gate reach    um and 0.458 ns (run r31), and the release run
     spine gap (limit 30 um), and 0.502 ns of skew in              is 120 um, and the top tree's skew bound 0.40    (r32). Trials T14 and T15 of run r31 compare the
     its top's own tree (limit 0.5 ns).                            ns, above the tree builder's own reserve for     two skew bounds.
                                                                   routing (specification, section 8.3).
23   The layout tool's routed checks passed three        high      Repairs after the ECO                            Sign-off of trial T15 (failed) and T16 (SIGNOFF
     things that sign-off failed on a release 2.0 top:             (``flow/r2/repair_routed.tcl``) free the held    PASS), run r31; the release run (r32).
     the slew of the held ``test_mode`` net (1.038 ns,             inputs while ``repair_design`` runs, buffer
     limit 1 ns), six inputs whose port buffers setup              every input that meets logic, repair shift-mode
     repair had removed, and a met3 antenna at                     hold, and put diodes at the pins that
     ``u_table0.u_sram/web0``.                                     OpenROAD's antenna check names; the final
                                                                   layout's extraction stops the flow at any
                                                                   antenna violation.
24   The release 2.0 partition is extracted by the       medium    Releases 2.1 and 2.2 extract the routed          Flow against sign-off of release 2.1: every row of
     layout tool, which read 11% more capacitance than             partition with OpenROAD and sign-off's via       both levels within 2 ps at ss, tt and ff (run
     sign-off (138.95 against 125.31 pF). The flow's               resistances, as release 2.0's top is extracted,  r34), and the release run.
     func ss setup was 0.496 ns against sign-off's                 and write the partition's views from that
     0.734 ns, and the top's sign-off timed the                    extraction.
     partitions' ``scan_en`` 166 ps off the hand-off
     views.
25   The flow's report scripts read the constraints      low       The report scripts read the parasitics, then     The release 2.0 top's shift rows within 1 ps after
     before the parasitics, so the port budgets counted            the constraints, then the parasitics again, as   the change, and release 2.1's rows within 2 ps
     from other reference registers than sign-off's:               sign-off does.                                   (run r34).
     +78 and -14 ps in the release 2.0 top's shift
     setup, and -213 ps in the release 1.0 top's func
     ss setup on sign-off's parasitics.
26   The typical corner was never compared between the   low       Every release's routed levels are also timed at  Release 2.1's tt rows within 1 ps (run r34), and
     flow and sign-off.                                            tt, and ``scripts/correlation.py`` (``make       the release run.
                                                                   correlation``) prints the flow against sign-off
                                                                   at ss, tt and ff, and fails on a missing
                                                                   report, figure or line.
27   ``make -n signoff`` ran the sign-off runs, because  low       The sign-off runs stand on a line without a      A dry run of the recipe on a copy of the checkout
     the recipe line held ``$(MAKE)``, and                         sub-make, and each step writes its name to a     with stub tools started nothing; release 2.0's
     ``flow/r2/r2.mk`` read the top's skew bound from              file of failures. The stage hook reads           layouts came out byte for byte (runs r33 and r34).
     ``top_settings.tcl`` with sed at every parse.                 ``clock_max_skew`` from the settings, and a
                                                                   bound given twice stops the stage.
28   Release 2.0 has no spare cells, so a change of      medium    Release 2.1 adds groups of inverters, NAND2,     Frozen ports, pins, pin order and outline against
     function after its base layers are made needs a               NOR2, AOI21, OAI21, MUX2, XOR2, XNOR2, a         release 2.0 at both levels (run r34); ECO 2 made
     new mask set.                                                 buffer, a scan flip-flop and a tie cell, 8 in    in metal alone on the pool (release 2.2).
                                                                   the partition and 16 in the top's bands
                                                                   (specification, section 8.4).
29   A pool spread evenly leaves each change with only   medium    Release 2.1's revised pool puts a stage group,   Spare report of both levels and its refusal of a
     the spares near it. ECO 2 needs 273 gates, 68 to              sized for one channel of ECO 2, at the centre    100 um reach (release run r39); ECO 2's mapping,
     73 in each channel's reorder stage, and release               of each channel's reorder stage, found by        farthest spare 49.4 um from its pins (run r38).
     2.1's first pool, a grid of eight groups, held                query, and four grid groups above; every
     about 36 of its types near each stage.                        register lies within 180 um of every type
                                                                   (``flow/r21/spare_report.py``, which fails
                                                                   otherwise).
30   The pool costs area in a partition held to 53.5%    high      Setup repair gives slack beyond its target back  Trials S1 to S9 (run r37): 54.24%; a margin of
     to 54.5%. Release 2.0 routes at 54.23%, which                 for area, the tree stage runs no setup repair,   0.10 ns saved 0.1 point but failed the top by
     leaves 752 um2, and the revised pool takes 2,122              and every setup repair sizes only the cells of   0.358 ns (S8).
     um2. With repairs that size every cell together it            failing paths, at release 2.0's margin of 0.30
     routed at 54.54% (run r37).                                   ns (specification, section 8.4).
31   A spare flip-flop that may not be touched stops     medium    The flip-flops stay free, clocked from the       Scan chains of 816 to 817 cells with the spares,
     the tree builder, and one left off the tree would             ``clk_vec`` port net before the tree is built    scan shift of every chain (release run); frozen
     need a new branch in a metal change. Spare gates              and stitched into the scan chains; the gates     clock tree in ECO 2 (release 2.2).
     with their ties free would be merged or buffered              and tie cells are kept from repair, their tie
     by repair.                                                    nets free for the router.
32   ECO 2 needs about 68 spare gates near each          high      The revised pool's stage groups hold each        ECO 2 on the revised pool: setup +0.416 ns and
     channel's reorder stage. On the first pool the                channel's change within 49.4 um of the pins      hold +0.135 ns in the flow, no slew or load miss
     mapping took the rest from groups 150 um and more             that it joins.                                   (run r38), and sign-off (release run r39).
     away, and a layout that routed gave -7.024 ns of
     setup at ss through 16 size-1 spares, with 292
     slew misses (run r35).
33   Release 2.1 routed over its spare groups while      high      Stage groups at the reorder stages leave each    ECO 2 routed with every other net held, no
     their outputs were open. On the first pool, routes            change short routes, and the used spares' tie    violation and no other net moved; met4 and via3
     of ECO 2 on met1 to met3 with every other wire                nets are laid anew. Routing blockages over the   unchanged by the layer comparison and sign-off's
     held left 6,342, 2,824 and 163 violations inside              groups were tried and dropped: they drove the    frozen check (runs r38 and r39).
     the groups, and the only clean route changed met4             tie nets onto met4 (run r37).
     (690 shapes) and via3 (678) and moved 1,187 other
     nets (run r35).
34   A net that a metal change must lay anew loses its   high      ``flow/eco2/trim.py`` cuts an old data net back  The splice refuses any change on met4 or via3
     wire on every layer. 22 of the 40 old data nets of            from the register's pin on li1 to met2 only, a   (``flow/eco2/splice.py``), and the layer
     ECO 2's registers had wire on met4 or via3 in one             removed via2 leaving its met3 landing; the       comparison and sign-off's frozen check hold both
     layout, and a tie net and a reused register output            mapping reuses no old gate output with wire on   (runs r38 and r39).
     lost theirs when laid anew.                                   met4 or via3, and a reused register output that
                                                                   has some is routed first and alone; a spare
                                                                   whose tie net has such wire is left unused.
35   The router holds a net to its layers only where it  medium    The patch blocks the free tracks of met4 around  Run r38: no new net on met4; held wires nearer
     finds another way, so new nets of ECO 2 took met4             each changed net, 0.6 um clear of every wire     than 0.4 um to a blockage were reported as
     in three places.                                              there, and lifts the blockages before the        violations, hence the 0.6 um.
                                                                   layout is written.
36   With every other wire held, both inputs of one      low       That spare is listed in ``ECO2_AVOID`` of        Run r38: no violation with the spare avoided; the
     spare NAND2 beside a register of channel 0 stayed             ``flow/eco2/eco2.mk`` with its reason, and the   same route fails with it used.
     shorted to each other's net through eight passes              mapping takes another.
     of the router.
37   Each trial of run r37 overwrote the last, so        medium    ``make r3-pictures`` draws both levels of        Runs r40 to r44 keep 17 pictures in
     trials S1 to S8 kept no layout picture.                       release 3.0, placed and routed, and every        ``runs/images``. Three layouts of runs r43
                                                                   layout tried keeps its picture in ``runs/``      and r44 were overwritten before their
                                                                   (specification, section 13).                     pictures were taken, and their records
                                                                                                                    say so.
38   The eco1 stages might stamp the RC setup of the     low       The stages were checked: none is reached from    Release 1.1's files gave 8 of 8 checksums
     make that calls them, as the eco2 stages did.                 another make with other inputs. The list of      of run r22 before and after the change;
                                                                   release 1.1's partition sources is taken from    release 3.0's make no longer reaches
                                                                   the committed files, so that a release's make    ECO 1's patch.
                                                                   that sets its own sources no longer reaches
                                                                   ECO 1's patch.
39   Repair resized three spare flip-flops of release    low       From release 3.0 the stage hook keeps the spare  Release 3.0's top: three flops resized at
     2.1's top to ``sdfrtp_2``.                                    flops from every repair once the clock tree is   placement, before the tree, and none after;
                                                                   built; before the tree they must stay free for   the spare report names the three (run r44).
                                                                   the tree builder, and the report names any
                                                                   cell that placement repair resized.
40   One spare NAND2 of release 2.1 had its inputs       medium    Spare inputs are tied alternately to the low     No two inputs of one spare on one net; ECO
     joined by one met1 strap of their common tie                  and high outputs along each row after the        2's access trial reaches every one of 420
     net, and held wires shut in input A, so ECO 2                 tree's legalization, never two inputs of one     spares of release 3.0 and refuses release
     avoided it (``ECO2_AVOID``).                                  spare on one net, and tie nets keep to met1 to   2.1's partition (run r44).
                                                                   met3 (specification, section 13.7).
41   Release 2.1's stage groups were sized from ECO 2,   medium    Release 3.0's pool is sized from rates that      Pool-type syntheses of releases 1.0, 1.1,
     which was known beforehand.                                   ECO 1 and ECO 2 measured per changed register,   2.2 and 3.0 (run r43); 420 spares, every
                                                                   scaled by ECO 2's reuse of old nets              register within 180 um of each type (run
                                                                   (specification, section 13.7).                   r44).
42   The RTL's scan feed-through misses 10 ns by 3.86    high      ``flow/r3/synth.sdc`` cuts the feed-through at   Run r40: the estimate missed by 0.24 ns
     ns at synthesis, and synthesis then relaxes the               synthesis alone; the layout replaces it by the   instead of 3.86 ns at the partition, and
     whole clock, so the window compare came out as a              chains, and sign-off never reads the file.       by 2.03 ns less at the top (run r41).
     ripple chain.
43   With four adder levels ahead of the n+3 register,   high      Three levels run ahead of the register and the   Run r40: -0.67 to -0.94 ns with four
     the aggressor path misses 10 ns by 0.67 to 0.94               fourth beside the add (specification, section    levels, met with three; routed partition
     ns at placement.                                              13.5).                                           +0.207 ns (run r44).
44   At 10 ns the placer pulled crossbar registers and   high      Release 3.0's global placement moves each        Run r44: 26 input registers moved, top
     input registers of the south partitions 1.1 mm                crossbar register into the band that faces its   setup +0.132 ns at ss.
     and more from the pins that their budgets bind                partitions and every input register into the
     (run r43).                                                    north band.
45   The engine took the SRAMs' read data half a         medium    A register beside each SRAM takes the read       Run r44, and the AHB tests of the bench at
     cycle after the falling edge, across the die.                 data, and the held response loads a cycle        10 ns.
                                                                   later, at S+5 (specification, section 13.4).
46   A diode at an SRAM chip select left OpenROAD's      medium    Release 3.0's repair of the routed top puts a    Run r43: the final layout's check passed.
     met3 side-area check failing on a 400 um net                  ``buf_8`` beside each macro pin that the check
     (run r42).                                                    names, which leaves the pin a short wire.
47   The SRAM's only timing view is typical, and         high      Sign-off, flat timing and the hand-off time the  Input decks at four corners (make
     sign-off timed it at ss and ff under a derate of              SRAMs with views bounded by the cell ratios and  sram-input-flops); sign-off of every top with the
     10%, while the kit's cells move 1.60 to 2.16 times            by transistor-level measurements of the macro's  bounded views (run r46) and release 3.2's
     at ss and 0.62 to 0.83 times at ff, the view's                input side (specification, section 14). Release  sign-off (run r48).
     hold of -0.056 ns cannot be scaled, and the view              3.0 misses hold by 0.051 ns under the bound and
     does not model the old read word lost after the               release 2.0 setup by 0.095 ns, both listed in
     next rising edge.                                             signoff/pending. Release 3.2 puts delay cells 
                                                                   at six SRAM inputs of release 3.0's routed top.
                                                                   The access at ss rests on the cell ratio, since
                                                                   the whole-macro read decks did not finish.
48   The flow takes a spare flip-flop                    low       Open. No level was laid out anew for release     Not run.
     (spare_12_sdfrtp_1_0) as the reference of the                 3.2, whose top is an ECO of a routed layout, so
     top's port budgets and times the partition's scan             no flow stage took the fix. The next flow that
     outputs in func mode, so its func setup reads 149             lays out a level takes sign-off's reference and
     ps (top) and 91 ps (partition) worse than sign-off            times what sign-off times.
     (run r45).
49   flow/r3/top_place_global.tcl moves crossbar and     low       Open for the same reason. The next top layout    Not run.
     input registers after global placement, which the             keeps them in their bands by a region that the
     timing-driven placer never sees.                              placer honours, or shows that the move costs
                                                                   nothing.
50   Placement repair resized three of release 3.0's     low       Open for the same reason. Release 3.2's ECO      Run r47: the ECO report lists the six cells
     top spare flip-flops before the clock tree.                   repairs no timing by resizing, and adds only     added.
                                                                   delay cells, so it touches no spare.
51   Three layouts of runs r43 and r44 lost their        medium    Release 3.2's layout target (make r32-final)     Run r48: the picture written by the layout target.
     pictures.                                                     writes the routed top's picture as one of its
                                                                   outputs.
52   Trial rebuilds in different build folders differed  low       None needed. The trials ran with different       Release 3.0 rebuilt in two folders of different
     by up to 0.67 ns.                                             inputs: one changed its constraints between      path length, at 4 and 8 threads: databases,
                                                                   routing and timing (0.52 ns), and the others     netlists, DEFs and timing reports byte-identical
                                                                   differed in settings, layout scripts and a       to run r45, apart from SPEF dates and the
                                                                   wrapped layout command (0.13 to 0.19 ns). Only   partition GDS time stamps.
                                                                   trial settings depended on it.
53   Sign-off held the SRAMs' addr0, addr1 and wmask0    medium    Every SRAM view that sign-off reads, a typical   A trial at 0.3 ns failed on
     to the SDC's 1.0 ns, not to the 0.5 ns of                     copy included, limits these pins to 0.5 ns, and  ``u_table3.u_sram/addr0[9]`` at 0.386 ns (run
     section 4. The timer takes no transition limit on             the macro pin entry is gone (section 14.3).      r47), and every top passes at 0.5 ns (run r48).
     a single pin, so the SDCs cannot carry it.
54   Both skew figures were taken over registers only,   high      Skew counts every clock sink at its sampling     tests/cases/sram_early_arrivals.txt refused;
     and release 3.1's SRAM clock pins arrive up to                edge. Release 3.2 replaces release 3.1 with      release 3.2 0.447 ns, release 2.2 0.416 ns (run
     1.29 ns before the top's registers, a skew of                 delay cells at the SRAM inputs and release       r48).
     1.287 ns against 0.5 ns.                                      3.0's tree (section 14.5).
55   CI ran no early sign-off of release 3.1's top and   medium    CI runs the function, coverage and mutant        CI 19 of 19 in 10 minutes, and make ci-bad
     no coverage or mutants of the RTL in use.                     checks of releases 2.2 and 3.2 at both levels    refused 5 of 5 broken inputs (runs r47, r48).
                                                                   and the early sign-off of release 3.2's top.
===  ==================================================  ========  ===============================================  ==================================================
