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
architecture with those fixes in place. Every fix listed has been taken into the
specification. No covering test or run has been made yet.

----------
2 Findings
----------

The results are listed below. Testbench runs are named by their ``+test=``
argument of the top's testbench.

===  ==================================================  ========  ===============================================  ==========================================
No.  Failing case                                        Severity  Fix or reason for none                           Covered by
===  ==================================================  ========  ===============================================  ==========================================
1    With DESKEW 0, a rise at t = 1008 with correction   medium    The carried edge always leaves first, and a      ``+test=directed`` with a carried rise
     +15 is carried to 127 of the next period, whose               later edge that would come earlier takes its     and an earlier-corrected fall, and with
     own fall at t = 8 with correction -15 lands at                time. Source order and time order both hold      a DESKEW write in traffic, checked
     121. Sorting by time sends the fall first and the             (specification, section 2.7).                    against the reference model. Not yet
     pin ends high. A DESKEW write in traffic does the                                                              run.
     same with wider pulses.
2    The window sums were one bit too narrow.            medium    Sums and compares are 7-bit signed               ``+test=directed`` at victim coarse 0
     coarse(v) = 31 with an edge of +8 gives 39, which             (specification, section 2.3).                    and 31 with the extreme edges, checked
     wraps to -25 in 6 bits, so an aggressor at delta                                                               against the reference model. Not yet
     0 takes a higher bucket. coarse(v) = 0 with an                                                                 run.
     edge of -8 read unsigned gives 56, which delta 0
     never reaches.
3    The SRAM blocks left no room for the far ports.     high      Channels of 60 um between macros, with tap       Global route of the top with no
     Four 455.3 x 446.46 um macros in a 930 x 920 um               rows for the pin buffers. Blocks of about        overflow at the macros, and slew and
     block leave 19 um and 27 um in all, while about               971 x 953 um, and the outline derived again.     capacitance clean at the SRAM pins of
     62 signals cross the middle channel and read                                                                   the routed top. Not yet run.
     data may drive only 27.6 fF.
4    An aggressor edge in the previous period is never   low       None. Looking one period back needs a tenth      ``+test=directed`` with this case,
     seen. Channel 6 has an edge at {31,31} in period              cycle of latency. The specification states the   expecting a zero term. Not yet run.
     20 and victim channel 5 one at {0,0} in period                limit (section 2.8).
     21, 12 ps later, but the gather for period 21
     finds channel 6 invalid.
5    A reset synchronizer lost the first transfer after  high      Both resets are released on a rising edge of     ``+test=reset_vec`` and
     reset. ``rst_fab_n`` rises and the first address              their own clock by the chip's reset controller   ``+test=reset_fab``, with a sequencer
     phase is sampled while the synchronized reset is              and are timed. The first event and the first     event and an AHB transfer in the first
     still low, so the slave answers OKAY and never                transfer after release are accepted.             cycle after each reset. Not yet run.
     performs the write. The sequencer port loses two
     cycles of events the same way.
6    Resets cleared the held fields of the crossing      high      Only ``req``, ``ack`` and the state machines     ``+test=reset_vec``,
     while the other domain sampled them. The vector               are reset. An interrupted transfer is            ``+test=reset_fab`` and
     side takes address and data at the edge at which              performed once or not at all and answered with   ``+test=reset_both``, each reset at its
     ``rst_fab_n`` clears them and writes mixed bits to            ERROR or its correct response. The minimum       minimum length in each cycle of a
     an entry that was never addressed. A vector reset             reset lengths are derived (specification,        transfer, from a random start state.
     clears ``ack`` and read data, and the fabric side             section 6.2).                                    Not yet run.
     returns OKAY with cleared data.
7    An asynchronous vector reset changed SRAM inputs    medium    Registers that drive SRAM pins or output ports   ``+test=table_reset``, a vector reset
     inside their setup window. A table write drives               have no asynchronous reset. Selects and valids   during a table load and a read-back of
     addr0 = 0x3A5 when ``rst_vec_n`` falls 0.1 ns                 clear on a clock edge, and address, data and     every entry. No structural check of the
     before the macro's edge. If only addr0[9] clears,             time fields have no reset.                       rule has been run. Not yet run.
     the entry lands in the other channel's table and
     survives. Output time fields can clear inside the
     verniers' window in the same way.
8    The one-cycle path into the table-address register  high      The n+3 register holds the sum in carry-save     Placed timing of ``xtc_quad`` and of the
     had no margin. At ss, 1.60 V, 100 C it sums to                form, and the carry-propagate add and            top at the slow corner with scan, clock
     11.8 ns (specification, section 11.1) against                 saturation move to the path to the SRAM. The     gates, OCV and uncertainty, within 5% of
     12.15 ns less about 0.8 ns of OCV.                            latency is unchanged.                            the period. Not yet run.
9    Sizing the partition from the first netlist         medium    The core is sized for 54% after growth, about    The project's utilization figure on the
     overshoots 54%. A sixth of the cells are flops, so            391,000 um2, and corrected at the first          routed ``xtc_quad``. Not yet run.
     scan adds 11 to 13% of area, and the tree, repair             placement.
     and taps add 7 to 10 points. A core sized at 54%
     of the first netlist ends at 61 to 71%.
10   A plain channel beside the spine was wider than     low       The partitions close on the spine.               The project's floorplan check of channel
     30 um. With 920 um partitions in a 2,140 um                                                                    widths. Not yet run.
     outline, 70 um west of the spine and 10 um east of
     it were plain.
11   Asynchronous assertion of ``rst_vec_n`` 0.1 ns      high      The reset controller asserts each reset on a     ``+test=reset_vec`` and
     before a ``clk_vec`` edge clears the handshake                rising edge of its own clock as well, and the    ``+test=table_reset``, and the recovery,
     state while the port-0 address, select and write              assertion is timed (recovery and the             removal and synchronous clear paths in
     registers, which have no reset, load. A byte can              synchronous clear paths) into the registers      the placed timing of ``xtc_quad`` and
     then be written to an unrelated entry.                        that drive SRAM pins and output ports.           of the top. Not yet run.
     ``vnr_valid`` is exposed in the same way.
12   Scan cannot observe the table-address adders, the   high      While ``test_mode`` is 1, ``xtc_table_ram``      ``+test=test_mode``, the scan shift
     saturation or the SRAM port logic. With                       returns each port's address XOR its other        simulation through every chain, and the
     ``test_mode`` 1 every SRAM is deselected, and                 inputs as read data, so scan capture sees them   shift-mode timing of the top. Not yet
     those results go only to SRAM pins.                           (specification, section 5). Capture              run.
                                                                   (``test_mode`` 1, ``scan_en`` 0) is timed in
                                                                   the shift mode, where ``scan_en`` is left free.
13   The east SRAM column touched the east die edge.     high      An east strip of 60 um, an outline about         The project's floorplan check of the
     60 + 971 + 220 + 971 = 2,222 um in an outline of              2,280 um wide, and the spine and partitions      outline and macro clearances, and global
     2,220 um leaves no room for the far-port wires                centred (specification, section 8).              route of the top. Not yet run.
     and pin buffers of ``u_table3`` and ``u_table7``.
===  ==================================================  ========  ===============================================  ==========================================
