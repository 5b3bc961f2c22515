===========================
Manizales-XTC Specification
===========================

--------
1 Design
--------

Manizales-XTC removes the edge shift that package crosstalk puts on the 16 pins
of the tester pin ASIC. It sits between the pattern sequencer and the pin timing
verniers and runs on an 80 MHz vector clock in sky130A with the sky130hd cells.
In every 12.5 ns vector period it takes one edge event per channel and returns
the corrected edges, up to two per channel.

The block is built in two levels, shown in the table below.

=========  ============  ===========================  =========================  ============
Level      Module        Instances                    Estimate                   Routing
=========  ============  ===========================  =========================  ============
Partition  ``xtc_quad``  ``u_quad0`` to ``u_quad3``   13,000 cells               met1 to met4
Top        ``xtc_top``   one                          13,000 cells of its own    met1 to met5
                                                      and eight SRAMs
=========  ============  ===========================  =========================  ============

Channel c is served by ``u_quad(c/4)`` as its local channel c mod 4. The
parameter ``AGGRESSORS`` (A below) sets the number of aggressor slots of each
victim. This document is written for A = 8. Values from 6 to 8 are accepted, and
the final value is set after the first synthesis, as the one that brings the
partition nearest 13,000 cells. Widths, addresses and items that depend on it
are given as functions of A.

----------
2 Function
----------

2.1 Time format
===============

An event of channel c carries a valid bit, a polarity (1 for a rising edge) and
a 10-bit time t = {coarse[4:0], fine[4:0]} within its period. This is the
counter-plus-delay-line format of *Digital Controller Chip Set for Isolated DC
Power Supplies*, section III.C, in which a 5-bit counter sets the high bits and a
delay line of 32 taps the low bits. One fine step is 12.5 ns / 1024 = 12.21 ps,
and one coarse step is 390.6 ps.

2.2 Crossbar
============

For victim v and slot j (0 to A-1), the 4-bit select ``SEL[v][j]`` names the
aggressor channel a, and ``EN[v][j]`` enables the slot. A slot is active when it
is enabled and channel a has a valid event in the same period. An inactive slot
gives a zero term. Any channel can be selected, the victim included, and two
slots may select the same channel.

2.3 Window and buckets
======================

The window of victim v has seven 6-bit signed edges ``EDGE[v][k]`` (k = 0 to 6).
The bucket of an active slot is the number of k for which

   coarse(a) >= coarse(v) + EDGE[v][k]

holds. The sum coarse(v) + EDGE[v][k] lies between -32 and 62, so it is formed
and compared as a 7-bit signed value, with coarse(a) taken as a positive 7-bit
value. The count is exact for any edge values. Ascending edges split
delta = coarse(a) - coarse(v) (-31 to 31) into eight proximity buckets.

2.4 Weights and sum
===================

The term of an active slot is ``WEIGHT[v][j][b]``, the 6-bit signed weight of
bucket b, when the polarities of a and v are equal, and its negation when they
differ. A term lies between -31 and 32. The A terms are summed (-256 to 256 for
A = 8), and the sum is saturated to the 8-bit range of -128 to 127.

2.5 Table index and correction
==============================

The table index is {pol(v), sum[7:0]}, 9 bits, so each channel has a table of
512 signed 8-bit corrections in fine steps. The correction is the table entry
when the event's ``use_table`` bit is 1 and 0 otherwise. ``use_table`` is the
inverse of ``CTRL.BYPASS`` as sampled at edge n+3 (section 3), so while BYPASS
is set only the deskew and the constant below apply.

2.6 Shift and carry
===================

The shift is

   s = DESKEW[v] + correction + 128

where ``DESKEW`` is a 9-bit unsigned value. The constant cancels the most
negative correction, so s lies between 0 and 766 and an edge never moves into an
earlier period, which has already left the block. It adds a fixed 1.5625 ns,
which the per-pin deskew calibration absorbs along with the latency.

The corrected time is u = t + s, between 0 and 1789. When u is below 1024 the
edge stays in its own period with time u. Otherwise it is carried into the next
period with time u - 1024, between 0 and 765. Because s is below 1024, no edge is
carried by more than one period.

2.7 Reorder
===========

Output period p of channel v holds up to two edges. The first is the edge
carried from period p-1 and the second is the edge of period p that was not
carried. When the second would come earlier than the first, its time is raised
to the time of the carried edge. The pair then stays in time order and in
source order, so the pin never ends at the wrong level. No edge is dropped, and
every edge keeps its polarity.

The slots of channel v are assigned as the following table shows. Slot i is
``vnr_*`` slot i at the top and slot i - 8q of ``out_*`` in ``u_quad(q)``.

=============  =================  ==============  =====================
Carried edge   Own edge           Slot 2v         Slot 2v+1
=============  =================  ==============  =====================
none           none               invalid         invalid
none           E                  E               invalid
C              none               C               invalid
C              E, time >= C's     C               E
C              E, time < C's      C               E with the time of C
=============  =================  ==============  =====================

Two edges at the same time are both emitted, the carried one first. The
polarity and time fields of an invalid slot are 0. An event with valid 0 gives
no edge, makes no table read and leaves a carried edge of the previous period
unchanged.

For example, with DESKEW 0, a rise at t = 1008 with correction +15 gives
u = 1151 and is carried to time 127 of the next period. That period's own fall
at t = 8 with correction -15 gives u = 121. It leaves in slot 2v+1 with time 127,
after the rise, and the pin ends low.

2.8 Limit of the function
=========================

Terms come only from aggressor events of the same period. An aggressor edge
late in the previous period is never seen, even when it lies close to the
victim's edge. For example, channel 6 has an edge at {31,31} in period 20 and
its victim channel 5 has one at {0,0} in period 21, one fine step (12 ps) later.
When channel 6 has no event in period 21, the gather for period 21 finds it
invalid and the term is 0. Looking back one period would need a tenth cycle of
latency, beyond the limit of nine cycles, so the block does not do it.

----------------------
3 Pipeline and latency
----------------------

The pipeline has no stall and no path that depends on data, so its latency is
fixed. Edges are counted from the cycle n in which the ``seq_*`` ports carry an
event. The registers are listed below.

=====  ==========  ================================================================
Edge   Level       Register and the work of the cycle before it
=====  ==========  ================================================================
n+1    top         input register at the north end of the spine
n+2    top         crossbar register (16:1 gather of valid, polarity and coarse)
n+2    partition   victim fields and the seven window sums coarse(v) + EDGE
n+3    partition   table-address register: the sum as a carry-save pair, victim
                   fields, ``use_table``. Window compare, weight select and the
                   carry-save sum run in the cycle before.
n+4    top         SRAM input latch. The carry-propagate add and saturation run
                   in the cycle before, and ``tab_ren`` and ``tab_addr`` are
                   combinational from the n+3 register.
n+5    partition   table read data (the SRAM read follows the falling edge)
n+6    partition   corrected time u, 11 bits with the carry
n+7    partition   reorder output (``out_*``) and the pending carried edge
n+8    top         output register at the south end of the spine (``vnr_*``)
=====  ==========  ================================================================

An edge that stays in its own period is on the ``vnr_*`` ports in cycle n+8,
after edge n+8. A carried edge is there in cycle n+9. The latency is therefore 8
or 9 cycles, within the limit of 9.

Each configuration register is read by one stage only, as listed below.

===========  ======================================  ==================
Register     Read by                                 Cycle, edge
===========  ======================================  ==================
SEL, EN      crossbar (top)                          n+1 to edge n+2
EDGE         window sums (partition)                 n+1 to edge n+2
WEIGHT       weight select and sum (partition)       n+2 to edge n+3
BYPASS       ``use_table`` (partition)               sampled at edge n+3
DESKEW       shift add (partition)                   n+5 to edge n+6
===========  ======================================  ==================

A register written at edge E holds its new value from E on. An event uses the
new value when the edge in the right column comes after E, and the old value
otherwise.

Every cycle takes 16 events and every valid event leaves as exactly one edge. The
block therefore delivers 16 corrected edges a cycle when every channel has an
event in every period. The 32 output slots hold the two edges that a channel
can have in one period. The workload run of the testbench (``+test=workload``)
measures the rate and the latency.

----------
4 Memories
----------

The tables are held in eight ``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros at the
top, ``u_table0`` to ``u_table7``, each behind the wrapper ``xtc_table_ram``.
Macro m holds two channels, as the table below shows.

==========  =================================  ==============================  ============
Macro       Port 0 (read and write)            Port 1 (read)                   Partition
==========  =================================  ==============================  ============
u_table m   channel 2m, addresses 0 to 511     channel 2m+1, addresses         u_quad(m/2)
                                               512 to 1023
==========  =================================  ==============================  ============

The pipeline reads channel 2m on port 0 at {0, index} and channel 2m+1 on port 1
at {1, index}. Port 0 is also used by the configuration engine, which reaches
both tables of the macro at {c[0], index}. A write at edge E stores at E. A read
at edge E gives data after the falling edge and is captured at E+1. The macros
have typical Liberty only, so every SRAM timing figure in this document is an
estimate.

The tables are loaded over AHB-Lite while BYPASS is set. BYPASS is 1 after
reset, because the tables hold random data at power-up. ``STATUS.TABLES_READY``
rises at the fourth rising edge of ``clk_vec`` after the edge B that sets BYPASS
(edge B+4), or after the release of ``rst_vec_n``. It is 0 while BYPASS is 0 and
while ``rst_vec_n`` is asserted. A table access is
performed only while TABLES_READY is 1 and is otherwise answered with ERROR,
without an SRAM access.

The four cycles cover the last table read of the pipeline. An event that samples
BYPASS clear at the edge B that sets it still drives its SRAM at B+1 and has its
data captured at B+2, so port 0 is free of pipeline reads with two edges to spare
when TABLES_READY rises. BYPASS is changed only by the configuration engine,
which performs one transfer at a time, so no table access is in progress when
BYPASS clears.

The macro returns undefined data on port 1 when port 0 writes the same address
in the same cycle. This can happen to an entry of channel 2m+1, but it never
reaches an output. Table writes are performed only while TABLES_READY is 1, when
every event in flight has ``use_table`` 0. Such events do not select port 1, and
any data they could receive would be discarded because their correction is 0.

------------------
5 Clocks and modes
------------------

The design has two clocks, listed below.

===========  ============================  ==========  ==========  ====================================
Clock        Port                          func        shift       Sinks
===========  ============================  ==========  ==========  ====================================
clk_vec      ``clk_vec``, north edge       12.5 ns     50 ns       partitions, top datapath, SRAMs,
             centre                                                configuration engine, vector side
                                                                   of the crossing
clk_fab      ``clk_fab``, west edge        20 ns       50 ns       AHB-Lite slave, fabric side of the
                                                                   crossing
===========  ============================  ==========  ==========  ====================================

The two clocks are asynchronous. The modes are set by two inputs, as listed
below.

=======  =============  ===========  ==============================================
Mode     ``test_mode``  ``scan_en``  Use
=======  =============  ===========  ==============================================
func     0              0            operation at 12.5 ns and 20 ns
shift    1              free         scan shift (``scan_en`` 1) and scan capture
                                     (``scan_en`` 0) at 20 MHz on both clocks
=======  =============  ===========  ==============================================

Because ``scan_en`` is left free in the shift mode, that mode also times the
capture cycle. While ``test_mode`` is 1, every SRAM is deselected, and
``xtc_table_ram`` returns the inputs of each port as read data, so that scan
capture sees the table-address adders, the saturation and the port logic. The
returned values are

   rdata0 = addr0[7:0] ^ wdata0 ^ {4'b0, sel0, write0, addr0[9:8]}

   rdata1 = addr1[7:0] ^ {5'b0, sel1, addr1[9:8]}

where the right-hand sides are the wrapper's port inputs.

5.1 Crossing
============

AHB-Lite transfers cross into the vector domain by a four-phase handshake. The
fabric side loads the held fields (address, direction, write data and size) and
raises ``req``. The vector side sees ``req`` through a two-flop synchronizer,
performs the transfer, loads the held response (read data and error) and raises
``ack``. The fabric side sees ``ack`` through its own two-flop synchronizer,
completes the AHB transfer and drops ``req``. The vector side then drops
``ack``, and the fabric side starts the next transfer only after it has seen
``ack`` low. Only ``req``, ``ack`` and the two state machines have a reset.

The vector side timing is given below, with S the edge at which its request
synchronizer first shows ``req`` high.

==========  ====================================================================
Edge        Vector side
==========  ====================================================================
S+1         held fields taken into the engine
S+2         CTRL or crossbar select written, partition request and the
            engine's port-0 registers loaded
S+3         partition register written or read, SRAM write stored or SRAM
            read launched
S+4         held response loaded and ``ack`` raised, at the latest
next        ``ack`` dropped at the first edge at which the synchronizer shows
            ``req`` low while ``ack`` is high
==========  ====================================================================

The fabric side learns of a vector reset through a third two-flop synchronizer
on ``clk_fab``, which ``rst_vec_n`` sets asynchronously and which is released
through both of its stages.

5.2 Timing exceptions
=====================

Paths between ``clk_vec`` and ``clk_fab`` are not timed as clock-to-clock
paths. Every path that crosses (held fields, ``req`` and ``ack`` into their
synchronizers, and ``rst_vec_n`` into the set pins of the fabric-side reset
synchronizer) is instead bounded by a maximum delay of 12.5 ns. A held field is
read at least two receiving clock periods (25 ns or 40 ns) after the edge that
could first sample its request or acknowledge, so the bound leaves it settled.
For ``req``, ``ack`` and the reset indication, the bound is the figure that the
minimum reset lengths of section 6.2 rest on. The release of ``rst_vec_n`` at
that synchronizer is not checked against ``clk_fab``, because its second stage
holds the set value across the release and a late first stage only delays the
release by one ``clk_fab`` period.

No multicycle or false path is used inside one clock. In the func mode
``test_mode`` and ``scan_en`` are held at 0 by case analysis.

--------
6 Resets
--------

Each domain has its own reset, and both are active low. The chip's reset
controller asserts and releases each of them on a rising edge of its own clock,
so recovery, removal and the synchronous clear paths are all timed.
``rst_fab_n`` is HRESETn of the AHB-Lite port. ``rst_vec_n`` reaches the
partitions as a timed input.

Registers that drive SRAM pins or output ports, directly or through logic,
have no asynchronous reset. Their valid and select bits clear at the first rising
edge of their clock that samples the reset low, and their address, data and
time fields have no reset. A reset therefore never changes an SRAM input inside
its setup window or a vernier input within its cycle. The other registers that
need a reset value use an asynchronous reset.

The first event accepted after a vector reset is the one presented in the first
cycle with ``rst_vec_n`` high. The first AHB transfer accepted after a fabric
reset is the one whose address phase is sampled at the first ``clk_fab`` edge
with ``rst_fab_n`` high.

6.1 Reset of one domain
=======================

The effect of each reset alone is listed below.

====================================  ===================================  ====================================
Item                                  ``rst_vec_n`` alone                  ``rst_fab_n`` alone
====================================  ===================================  ====================================
pipeline valids and carried edges     cleared                              kept
pipeline data fields                  kept                                 kept
SEL, EN, EDGE, WEIGHT, DESKEW         cleared to 0                         kept
BYPASS                                set to 1                             kept
TABLES_READY                          0, and 1 four edges after release    kept
table contents                        kept                                 kept
handshake                             ``ack`` and vector state cleared     ``req`` and fabric state cleared
held fields and held response         kept                                 kept
engine port-0 registers               select cleared, address and data     kept
                                      kept
AHB-Lite slave                        answers ERROR to every transfer      state cleared, HREADYOUT 1, HRESP 0,
                                      while the reset is seen              HRDATA 0
``vnr_*``                             all 0 from the first edge in reset   kept
====================================  ===================================  ====================================

Every register and table is in the vector domain, so every valid AHB transfer
needs it. An interrupted transfer is performed once or not at all, and it is
answered with ERROR or with its correct response. The outcome in each phase of
the handshake is given in the interface description, section 6.

6.2 Minimum lengths
===================

A reset's length is counted from its assertion edge A to its release edge. The
pipeline and the AHB slave clear within one edge of their reset, so the
handshake sets the length. After release, each synchronizer restarts from its
reset value, so the signal it watches must already be low at its first sample.
Otherwise a stale request would perform an aborted transfer, possibly a second
time, or a stale acknowledge would complete a new transfer that was never
performed. The worst cases below use the 12.5 ns crossing bound and the edge
counts of section 5.1, and keep at least one ``clk_vec`` period of margin.

For ``rst_vec_n``, the fabric side must drop ``req`` before the vector request
synchronizer samples again.

===========================================================  ===========
Step, after A                                                Worst case
===========================================================  ===========
reset indication set at the fabric synchronizer              12.5 ns
next ``clk_fab`` edge samples it, ``req`` dropped            32.5 ns
``req`` low at the vector request synchronizer               45.0 ns
first sample after release at A + L                          L + 12.5 ns
===========================================================  ===========

L + 12.5 ns must be at least 45 + 12.5 ns, so ``rst_vec_n`` must last at least
4 ``clk_vec`` periods (50 ns).

For ``rst_fab_n``, the vector side may be in the middle of a transfer, and its
``ack`` must be low before the fabric acknowledge synchronizer samples again.

===========================================================  ===========
Step, after A                                                Worst case
===========================================================  ===========
``req`` cleared and low at the vector request synchronizer   12.5 ns
last edge S at which the synchronizer can show ``req`` high  25.0 ns
``ack`` raised at S+4 at the latest                          75.0 ns
``req`` low seen by the vector side                          37.5 ns
``ack`` dropped one edge after it is raised                  87.5 ns
``ack`` low at the fabric acknowledge synchronizer           100.0 ns
first sample after release at A + L                          L + 20 ns
===========================================================  ===========

L + 20 ns must be at least 100 + 12.5 ns, so ``rst_fab_n`` must last at least
5 ``clk_fab`` periods (100 ns). Four periods would put the first sample at
100 ns, with no margin against the old acknowledge.

The minimum lengths are 4 ``clk_vec`` periods (50 ns) for ``rst_vec_n`` and 5
``clk_fab`` periods (100 ns) for ``rst_fab_n``, alone or together.

-----------------
7 Design for test
-----------------

The design has full scan with 16 chains, each in one clock domain, as listed
below.

===================  ======  ========  ===================================================
Scan bits            Chains  Clock     Contents
===================  ======  ========  ===================================================
[3q+2:3q]            3       clk_vec   partition ``u_quad(q)``
[14:12]              3       clk_vec   top datapath, SRAM port logic, configuration engine,
                                       vector side of the crossing
[15]                 1       clk_fab   AHB-Lite slave, fabric side of the crossing
===================  ======  ========  ===================================================

No chain ends on the first stage of a synchronizer. Every clock gate is a
``sky130_fd_sc_hd__sdlclkp_1`` behind ``xtc_clock_gate``, and ``scan_en``
drives its test enable, so every gate is open during shift. In the RTL each
``scan_out`` bit is a feed-through of its ``scan_in`` bit, and the chains are
stitched in layout by location after the first global placement.

-----------
8 Floorplan
-----------

The data flow runs from north to south, and the floorplan follows it. Sequencer
events enter at the north end of a central spine, are registered and fan out
east and west along two crossbar bands. Each band faces the long edge of two
partitions, which carries all of their ports. The tables lie between the bands,
in a block of 2 x 2 macros on each side of the spine. Corrected edges return
through the bands and down the spine to the output register at the south edge.
AHB-Lite and scan enter on the west edge.

The outline is derived from the macro size of 455.3 x 446.46 um and 60 um
channels between macros, as the table below shows.

============  =============================================  ===========
Direction     Parts (um)                                     Total (um)
============  =============================================  ===========
east-west     west strip 60, SRAM block 971, spine 220,      2,282
              SRAM block 971, east strip 60
north-south   partition 390, band 140, SRAM block 953,       2,013
              band 140, partition 390
============  =============================================  ===========

An SRAM block is 2 x 455.3 + 60 = 971 um wide and 2 x 446.46 + 60 = 953 um tall.
The outline is about 2,280 x 2,010 um (4.6 mm2), a ratio of 1.13. The regions
are listed below.

================  ====================  ============================================================
Region            Size (um)             Contents
================  ====================  ============================================================
partitions        about 1,000 x 390     ``u_quad0`` NW R0, ``u_quad1`` NE MY, ``u_quad2`` SW MX,
                                        ``u_quad3`` SE R180, inner edges at x = 1,030 and 1,250
crossbar bands    full width x 140      crossbar, crossbar register, SRAM port logic and buffers,
                                        north band for ``u_quad0`` and ``u_quad1``
west SRAM block   971 x 953             ``u_table0``, ``u_table1`` (north row), ``u_table4``,
                                        ``u_table5`` (south row)
east SRAM block   971 x 953             ``u_table2``, ``u_table3`` (north row), ``u_table6``,
                                        ``u_table7`` (south row)
spine             220, full height      input register (north), output register (south),
                                        north-south buses, clock trunk, centre x = 1,140
west strip        60 x 953              AHB-Lite slave, crossing, configuration engine, AHB and
                                        scan pins, far-port wiring of ``u_table0`` and ``u_table4``
east strip        60 x 953              far-port wiring and pin buffers of ``u_table3`` and
                                        ``u_table7``
================  ====================  ============================================================

The partitions are mirrored so that the pin edge of each faces the die centre.
A partition's pins lie on that long edge (the south edge in R0), grouped by
channel slice, with the four slices side by side and the clock tap at the middle
of the edge. The partitions close on the spine, so the spine, which holds logic,
is the only space between two partitions, and no plain channel between
partitions is wider than 30 um.

Each macro's second port has its pins on the far edges, and its read data may
drive only 27.6 fF. The 60 um channels and the two strips carry those wires and
the buffers next to the pins, in rows wide enough for tap cells. Without the
east strip the east macros would end at 2,222 um in an outline of 2,220 um, with
no room for the far-port wiring of ``u_table3`` and ``u_table7``.

The spine carries about 430 north-south signals: the south band's gather
(16 x 7 = 112), the victims of the south partitions (2 x 48 = 96), the outputs of
the north partitions (2 x 96 = 192) and about 30 for configuration, reset and
test. The macros block met1 to met4 and met5 runs east-west, so these signals
use met2 and met4. In 220 um there are 478 met2 tracks (0.46 um pitch) and 239
met4 tracks (0.92 um pitch), so the buses take 60% of the tracks and leave room
for the clock trunk and the supply straps.

----------------------
9 Clock tree and power
----------------------

The ``clk_vec`` H-tree is placed and drawn by its own script. Its trunk runs on
met4 down the spine from the clock pin to the die centre, about 1,005 um. Its
horizontal legs run on met5 along the midline to the vertical channel of each
SRAM block, about 595 um, and its vertical legs run on met4 in that channel to
the tap at the middle of each partition's long edge, about 615 um. The four legs
are mirror images, so the taps match within the 0.15 ns target. Top registers
and SRAM clock pins hang on a tree from the centre that is balanced to the
partitions' internal latency. ``clk_fab`` has a small tree in the west strip.

The insertion delay is planned under 3.5 ns, against the limit of 6.0 ns. About
six buffer stages of about 0.3 ns at the slow corner bring the tap at about
1.8 ns, and the partition's own tree adds about 1.5 ns. Every path between the
levels launches and captures on different legs below the centre. With 5% OCV on
about 2.5 ns of latency below the centre at each end, the derate costs about
0.25 ns of setup and hold margin. A tree near the limit would cost twice that and would add
hold buffers.

Each partition has met1 rails and met4 straps, with its supply pins on met4.
The top joins them, and the met4 rings of the macros, from met5 straps. The static
drop limit of 3% per rail is split as 1.5% within a partition and 1.5% at the top
(24 mV each at 1.60 V), with each SRAM taken at 4 mW.

-----------------------------
10 Timing targets and budgets
-----------------------------

The targets are listed below. Timing is checked at ss, 1.60 V, 100 C with 5% OCV,
and hold also at ff.

====================================  ==============================================
Target                                Value
====================================  ==============================================
``clk_vec``                           80 MHz (12.5 ns)
``clk_fab``                           50 MHz (20 ns), asynchronous
scan shift                            20 MHz (50 ns)
uncertainty                           0.35 ns setup, 50 ps hold
``seq_*`` input delay                 5.0 ns
``vnr_*`` output delay                6.25 ns
AHB-Lite input and output delay       9.0 ns
latency                               at most 9 cycles
throughput                            16 edges a cycle
partition utilization                 54%
plain channel between partitions      at most 30 um
insertion delay                       at most 6.0 ns (planned under 3.5 ns)
skew                                  0.5 ns within an instance, 0.7 ns across
                                      the block
tap arrivals                          within 0.15 ns of each other
hold buffers                          under 8% of cell area
static IR drop                        3% per rail (1.5% per level), SRAM at 4 mW
====================================  ==============================================

10.1 Partition port budgets
===========================

Every boundary path has 12.5 - 0.35 = 12.15 ns, of which 0.8 ns is kept for
OCV and the latency difference between a top leaf and a partition tap. The
remaining 11.35 ns is divided between the levels as the table below shows. The
partition's constraints take the top's share as the input or output delay of
its ports. The partitions are mirror images of one hardened block, so the top's
share is checked at the longest of the four placements, which is the south pair
for ``vic_*`` and the north pair for ``out_*``.

============================  ==========================================  =========  =========
Ports                         Path                                        Top (ns)   Part. (ns)
============================  ==========================================  =========  =========
``vic_*``                     input register n+1 to window sums n+2       4.0        7.35
``agg_*``                     crossbar register n+2 to table address n+3  1.2        10.15
``tab_ren``, ``tab_addr``     table address n+3, combinational, to the    6.35       5.0
                              SRAM latch n+4
``tab_rdata``                 SRAM read after the falling edge to read    8.5        2.85
                              data n+5 (top share from the rising edge)
``out_*``                     reorder register n+7 to output register     8.85       2.5
                              n+8
``cfg_*`` inputs              configuration engine to partition           5.0        6.35
                              registers
``cfg_rdata``                 partition register to configuration engine  8.35       3.0
``rst_vec_n``                 reset pin (5.0 ns) and top tree to          7.0        4.35
                              recovery and synchronous clears
``scan_*``, ``test_mode``     shift mode, 49.65 ns in all                 25.0       24.65
============================  ==========================================  =========  =========

The shares follow from the planned paths. On ``agg_*`` the top uses 0.71 ns of
clock-to-output and 0.36 ns of wire from the band, and the partition's 7.83 ns
(section 11.1) leaves 2.3 ns. On ``tab_addr`` the partition uses about 4.0 ns
(clock-to-output, carry-propagate add 1.9 ns, saturation 1.0 ns, output buffer)
and the top about 1.9 ns (port-0 selection, wire and far-port buffers, SRAM setup
of 0.1 ns, estimate). On ``tab_rdata`` the top uses 6.25 ns to the falling edge,
0.6 ns of read (estimate) and up to 1.65 ns of wire, and the partition about
1 ns. The ``vic_*`` and ``out_*`` shares cover about 1,800 um of buffered wire
between the spine ends and the far pair of partitions. Hold on every boundary
path is checked flat at the fast corner with the 50 ps uncertainty.

--------------------
11 Sizes and margins
--------------------

11.1 Critical path
==================

The one-cycle path from the crossbar register into the table-address register
at n+3 carries the eight-way window compare, weight select and sum. The slow
corner estimate for that path with a carry-propagate add and saturation inside
the cycle is given below.

=======================================  ==========
Step                                     ns
=======================================  ==========
crossbar register clock-to-output        0.71
boundary wire                            0.36
window compare                           1.2
one-hot weight select                    1.4
negation                                 0.36
four carry-save adder levels             4.4
carry-propagate add                      1.9
saturation                               1.0
setup                                    0.47
total                                    11.8
=======================================  ==========

Against 12.15 ns less about 0.8 ns of OCV (11.35 ns), this path is 0.45 ns
short. The register at n+3 therefore holds the sum in carry-save form, with the
+1 of each negation folded in as a carry input. This takes the carry-propagate
add and the saturation (2.9 ns) out of the cycle and leaves 8.9 ns, or 2.45 ns
of slack, at the cost of a second sum vector (about 12 more flops a channel).
The add and the saturation run on the way to the SRAM, where the
``tab_addr`` budget (section 10.1) leaves about 5 ns spare. The latency does not
change. The target for this path is a placed slack within 5% of the period
(0.625 ns) at the first placement.

11.2 Partition area
===================

A partition core sized at 54% of the first netlist would end at 61 to 71%,
because about a sixth of the cells are flops, scan adds 11 to 13% of area, and
the clock tree, repair, tap and hold cells add 7 to 10 points of utilization.
The core is therefore sized for 54% after that growth:

   core = A_scan / (0.54 - 0.08)

With 13,000 cells at about 12.3 um2 on average (160,000 um2) and 12.5% for scan,
A_scan is about 180,000 um2 and the core about 391,000 um2, close to the
1,000 x 390 um partition. The first placement replaces these planning figures
with measured ones and corrects the core.

11.3 SRAM read margin
=====================

The read data come after the falling edge, so the path to the read-data
register at n+5 has half a period. Of 6.25 - 0.35 = 5.9 ns, 0.8 ns is kept for
OCV, the read takes about 0.6 ns, the wire and input take about 1 ns, and setup
takes 0.47 ns, which leaves about 3 ns. The figure rests on the macros' typical
model and is an estimate.

11.4 Aggressor slots
====================

``AGGRESSORS`` sets the partition size more than any other choice, because the
aggressor port (28 x A bits), the window compares and the sum grow with it. It
is 8 here. The first synthesis sets it to the value from 6 to 8 that brings the
partition nearest 13,000 cells, and this document will then be updated.
