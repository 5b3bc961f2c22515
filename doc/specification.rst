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

The block is built in two levels, shown in the table below. The synthesized
counts are those of the first synthesis of each level.

=========  ============  ==========================  ==================  ======================  ============
Level      Module        Instances                   Estimate            Synthesized             Routing
=========  ============  ==========================  ==================  ======================  ============
Partition  ``xtc_quad``  ``u_quad0`` to ``u_quad3``  13,000 cells        10,267 cells            met1 to met4
Top        ``xtc_top``   one                         13,000 cells of     about 16,000 cells of   met1 to met5
                                                     its own and eight   its own and eight
                                                     SRAMs               SRAMs
=========  ============  ==========================  ==================  ======================  ============

Channel c is served by ``u_quad(c/4)`` as its local channel c mod 4. The
parameter ``AGGRESSORS`` (A below) sets the number of aggressor slots of each
victim. It is 8, the value that brought the partition nearest its estimate
(section 11.4). Widths, addresses and items that depend on it are given as
functions of A. Most of the top's own logic is the crossbar, which gathers
16 x 8 slots of 7 bits each (896 16:1 multiplexers) into its register.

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
value. The count is exact for any edge values, ascending or not. Ascending
edges split delta = coarse(a) - coarse(v) (-31 to 31) into eight proximity
buckets.

2.4 Weights and sum
===================

The term of an active slot is ``WEIGHT[v][j][b]``, the 6-bit signed weight of
bucket b, when the polarities of a and v are equal, and its negation when they
differ. A term lies between -32 and 32. The A terms are summed (-256 to 256 for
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
earlier period, which has already left the block. It adds a fixed 128 fine
steps (1.5625 ns at 12.5 ns, 1.25 ns at 10.0 ns), which the per-pin deskew
calibration absorbs along with the latency.

The corrected time is u = t + s, between 0 and 1789. When u is below 1024 the
edge stays in its own period with time u. Otherwise it is carried into the next
period with time u - 1024, between 0 and 765. Because s is below 1024, no edge is
carried by more than one period.

2.7 Reorder
===========

Output period p of channel v holds up to two edges. The first is the edge
carried from period p-1 and the second is the edge of period p that was not
carried. The pin timing verniers take two edges of one channel in one output
period only if the second comes at least 8 fine steps (8 x 12.5 ns / 1024 =
97.7 ps) after the first; a second edge closer than that is lost. Times below
are in fine steps, coarse x 32 + fine.

When slot 2v holds a carried edge at time t_C and slot 2v+1 the own edge at
time t_E, slot 2v+1 leaves with time max(t_E, t_C + 8). Because t_C is at most
765 (section 2.6), t_C + 8 is at most 773 and the edge stays in its period. A
lone edge, carried or own, is not moved. The pair then stays in time order and
in source order, 8 steps apart or more, so the pin takes both transitions and
never ends at the wrong level. No edge is dropped, and every edge keeps its
polarity. Edges of two different periods are not compared.

The slots of channel v are assigned as the following table shows. Slot i is
``vnr_*`` slot i at the top and slot i - 8q of ``out_*`` in ``u_quad(q)``.

=============  =====================  ==============  ==========================
Carried edge   Own edge               Slot 2v         Slot 2v+1
=============  =====================  ==============  ==========================
none           none                   invalid         invalid
none           E                      E               invalid
C              none                   C               invalid
C              E, t_E >= t_C + 8      C               E
C              E, t_E < t_C + 8       C               E with the time t_C + 8
=============  =====================  ==============  ==========================

The polarity and time fields of an invalid slot are 0. An event with valid 0
gives no edge, makes no table read and leaves a carried edge of the previous
period unchanged.

For example, with DESKEW 0, a rise at t = 1008 with correction +15 gives
u = 1151 and is carried to time 127 of the next period. That period's own fall
at t = 8 with correction -15 gives u = 121. It leaves in slot 2v+1 with time
135, 8 steps after the rise, and the pin ends low. An own edge at t_C + 3 leaves
at t_C + 8; one at t_C + 8 or later keeps its time.

Release 1.0 raised an own edge that would come earlier than the carried edge to
exactly the carried edge's time, 0 steps apart, and left an own edge 1 to 7
steps after the carried one where it was. In the example above it emitted 127
and 127, and the verniers lost the fall. Release 1.1 (ECO 1) makes the rule
above; valid, polarity, slot order, the latency of 8 or 9 cycles, BYPASS and
DESKEW are as in release 1.0.

The verniers of the next card revision need at least 12 fine steps (146.5 ps)
between the two edges of one period. Release 2.2 (ECO 2) therefore gives slot
2v+1 the time max(t_E, t_C + 12), with every other rule of release 1.1
unchanged. Because t_C is at most 765, t_C + 12 is at most 777 and the edge
stays in its period. In the example above the pair leaves at 127 and 139, and
an own edge at 139 or later keeps its time. The gap of each release is listed
below.

=========================  ============  ==================
Release                    Gap (steps)   Gap (ps)
=========================  ============  ==================
1.1, 2.0 and 2.1           8             97.7
2.2                        12            146.5
=========================  ============  ==================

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
n+2    partition   victim fields and the seven window sums coarse(v) + EDGE,
                   stored in ascending order of EDGE
n+3    partition   table-address register: the sum as a carry-save pair with the
                   last two +1 bits, and the victim fields. One register for
                   all four channels takes ``use_table`` at the same edge. Window
                   compare, weight select, negation and the carry-save sum run
                   in the cycle before.
n+4    top         SRAM input latch. The carry-propagate add, which also takes
                   off the offset of 32A, and the saturation run in the cycle
                   before. ``tab_ren`` and ``tab_addr`` are combinational from
                   the n+3 register.
n+4    partition   victim fields and whether a table read was made
n+5    partition   correction: the table read data (the SRAM read follows the
                   falling edge), or 0 when no read was made
n+6    partition   corrected time u, 11 bits with the carry
n+7    partition   reorder output (``out_*``) and the pending carried edge
n+8    top         output register at the south end of the spine (``vnr_*``)
=====  ==========  ================================================================

Because the seven sums are sorted, the compares of one aggressor against them
form a thermometer code. Its single 1-to-0 step marks the bucket and selects the
weight as a one-hot code, without counting. The count of edges reached does not
depend on their order, and the bucket is still the exact count of section 2.3
for any edge values. Equal edges are ranked by their index.

Each term leaves the weight select in offset form (its value plus 32), and the
sum tree needs no sign extension. The +1 of a negation is kept apart and enters the
tree as a carry input. The tree has A - 2 three-to-two adders in four levels for
A = 8, each of which takes one +1 in the free low bit of its carry row. The last
two +1 bits are registered beside the pair, which is 8 + 8 bits wide for A = 8.
The offset of 32A is taken off after the register, modulo 1024.

An edge that stays in its own period is on the ``vnr_*`` ports in cycle n+8,
after edge n+8. A carried edge is there in cycle n+9. The latency is therefore 8
or 9 cycles, within the limit of 9.

Each configuration register is read by one stage only, as listed below.

===========  ======================================  ==================
Register     Read by                                 Cycle, edge
===========  ======================================  ==================
SEL, EN      crossbar (top)                          n+1 to edge n+2
EDGE         window sums and their order             n+1 to edge n+2
             (partition)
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
measures the rate and the latency (section 12.1).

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
at edge E gives data after the falling edge and is captured at E+1.

The macros have a typical Liberty view only. Until release 3.0 it stood in
at every corner with twice the derate of the cells (10% instead of 5%), and
every SRAM timing figure of sections 11 to 13 is an estimate. Sign-off of
every release now times the SRAMs at ss and ff with views bounded by
transistor-level measurements of the macro (section 14). The view also
limits the transition at ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns,
which no cell meets at the slow corner. The flow and sign-off read copies of
the view that limit these pins to 0.5 ns at every corner (section 14.3).

The tables are loaded over AHB-Lite while BYPASS is set. BYPASS is 1 after
reset, because the tables hold random data at power-up. ``STATUS.TABLES_READY``
reads the same as ``CTRL.BYPASS``, and no counter is kept for it. The
configuration engine makes a table access only when it finds BYPASS set at its
dispatch edge (S+2 in section 5.1). Otherwise the access is answered with ERROR
and the SRAM is not touched.

A set BYPASS that the engine finds there has always been set for at least four
``clk_vec`` cycles. BYPASS is written only by the engine, and the engine reads
it at least nine cycles after its own last write to it, because the acknowledge
of that write, both synchronizers and the next dispatch lie between them. A
vector reset sets BYPASS for at least its minimum length of four cycles
(section 6.3). The four cycles cover the last table read of the pipeline. An
event that samples BYPASS clear at the edge B that sets it still drives its SRAM
at B+1 and has its data captured at B+2, so port 0 is free of pipeline reads two
edges before the four cycles end. BYPASS clears only by an engine write, and the
engine makes one transfer at a time. No table access is therefore in progress
when it clears.

The macro returns undefined data on port 1 when port 0 writes the same address
in the same cycle. This does not happen in operation. Port 1 is selected only by
``tab_ren`` of channel 2m+1, which is 0 for every event while BYPASS is set, and
table writes are made only then.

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

The two clocks are asynchronous in the func mode. The modes are set by two
inputs, as listed below.

=======  =============  ===========  ==============================================
Mode     ``test_mode``  ``scan_en``  Use
=======  =============  ===========  ==============================================
func     0              0            operation at 12.5 ns and 20 ns
shift    1              free         scan shift (``scan_en`` 1) and scan capture
                                     (``scan_en`` 0) at 20 MHz on both clocks
=======  =============  ===========  ==============================================

In the shift mode the tester drives ``clk_vec`` and ``clk_fab`` in phase from
one 50 ns source. Paths between the two are then timed as ordinary single-cycle
paths, and the crossing exceptions of section 5.2 do not apply. Because
``scan_en`` is left free, the shift mode also times the capture cycle
(``test_mode`` 1, ``scan_en`` 0).

While ``test_mode`` is 1, every SRAM is deselected, and ``xtc_table_ram``
returns the inputs of each port as read data, so that scan capture sees the
table-address adders, the saturation and the port logic. The returned values are

   rdata0 = addr0[7:0] ^ wdata0 ^ {4'b0, sel0, write0, addr0[9:8]}

   rdata1 = addr1[7:0] ^ {5'b0, sel1, addr1[9:8]}

where the right-hand sides are the wrapper's port inputs. The read data follow
the port inputs of the same cycle combinationally, and ``sel0``, ``sel1`` and
``write0`` are 1 for a selected port and for a write.

5.1 Crossing
============

AHB-Lite transfers cross into the vector domain by a four-phase handshake. The
fabric side decodes the address phase and holds the decoded request (target,
direction, channel, index or item, and the write data taken in the data phase)
before it raises ``req``. The vector side sees ``req`` through a two-flop
synchronizer, performs the transfer, loads the held response (read data and an
error flag) and raises ``ack``. The fabric side sees ``ack`` through its own
two-flop synchronizer, completes the AHB transfer and drops ``req``. The vector
side then drops ``ack``, and the fabric side raises ``req`` for the next transfer
only after it has seen ``ack`` low. Only ``req``, ``ack``, the synchronizers and
the two state machines have a reset.

The vector side timing is given below, with S the edge at which its request
synchronizer first shows ``req`` high.

==========  ====================================================================
Edge        Vector side
==========  ====================================================================
S+1         held fields taken into the engine's operation register
S+2         CTRL or crossbar select written. Partition request, the engine's
            port-0 registers and the error flag loaded. The flag is set for a
            table access that finds BYPASS clear.
S+3         partition register written or read, SRAM write stored or SRAM
            read launched
S+4         held read data loaded and ``ack`` raised
later       ``ack`` dropped at the first edge at which the synchronizer shows
            ``req`` low
==========  ====================================================================

The fabric side learns of a vector reset through a third two-flop synchronizer
on ``clk_fab``. ``rst_vec_n`` clears it asynchronously, and its release passes
through both stages.

5.2 Timing exceptions
=====================

In the func mode, paths between ``clk_vec`` and ``clk_fab`` are not timed as
clock-to-clock paths. Every path that crosses (held fields, ``req`` and ``ack``
into their synchronizers, and ``rst_vec_n`` into the reset pins of the
fabric-side reset synchronizer) is instead bounded by a maximum delay of
12.5 ns that ignores clock latency, and hold between the clocks is declared a
false path.
A held field is read at least two receiving clock periods (25 ns or 40 ns) after
the edge that could first sample its request or acknowledge, so the bound leaves
it settled. For ``req``, ``ack`` and the reset indication, the bound is the
figure that the minimum reset lengths of section 6.3 rest on. The release of
``rst_vec_n`` at that synchronizer is not checked against ``clk_fab``, because
its second stage holds the reset value across the release and a late first
stage only delays the release by one ``clk_fab`` period.

No multicycle or false path is used inside one clock. In the func mode
``test_mode`` and ``scan_en`` are held at 0 by case analysis. The shift mode has
no exception.

--------
6 Resets
--------

Each domain has its own reset, and both are active low. The chip's reset
controller asserts and releases each of them on a rising edge of its own clock,
so recovery, removal and the synchronous clear paths are all timed.
``rst_fab_n`` is HRESETn of the AHB-Lite port. ``rst_vec_n`` reaches the
partitions as a timed input.

Registers that drive SRAM pins or the ``vnr_*`` ports, directly or through
logic, have no asynchronous reset. Their valid and select bits clear at the
first rising edge of ``clk_vec`` that samples the reset low, and their address,
data and time fields have no reset. A reset therefore never changes an SRAM
input inside its setup window or a vernier input within its cycle. The other
registers that need a reset value use an asynchronous reset.

The first event accepted after a vector reset is the one presented in the first
cycle with ``rst_vec_n`` high. The first AHB transfer accepted after a fabric
reset is the one whose address phase is sampled at the first ``clk_fab`` edge
with ``rst_fab_n`` high.

6.1 Registers at SRAM pins and output ports
===========================================

The registers whose outputs reach an SRAM pin or an output port of the top are
listed below with their reset. The list was made by reading the RTL, and no
structural check tool was run for it.

==========================================  ======================  =========================  ====================================
Register                                    Module                  Reaches                    Reset
==========================================  ======================  =========================  ====================================
table-address valid (n+3)                   ``xtc_quad_address``    ``tab_ren``, SRAM          synchronous clear by ``rst_vec_n``
                                                                    ``csb0`` and ``csb1``
sum and carry rows, last +1 bits,           ``xtc_quad_address``    ``tab_addr``, SRAM         none
polarity (n+3)                                                      ``addr0`` and ``addr1``
``use_table``                               ``xtc_quad``            ``tab_ren``                none. It loads the inverse of
                                                                                               BYPASS, which the reset sets, so it
                                                                                               is 0 from the first edge in reset.
port-0 select (``table_select``)            ``xtc_config_engine``   SRAM ``csb0``, ``web0``    none. It loads from ``dispatch``,
                                                                                               which has an asynchronous reset,
                                                                                               so it is 0 from the first edge in
                                                                                               reset.
operation register (direction, channel,     ``xtc_config_engine``   SRAM ``web0``, ``addr0``,  none
index, write data)                                                  ``din0``
output register                             ``xtc_output_reg``      ``vnr_*``                  none. The partitions' ``out_*``
                                                                                               clear asynchronously, so it is 0
                                                                                               from the first edge in reset.
transfer state                              ``xtc_ahb_slave``       ``ahb_hreadyout``,         asynchronous, by ``rst_fab_n``
                                                                    ``ahb_hresp``,
                                                                    ``ahb_hrdata``
held direction, target and byte lane        ``xtc_ahb_slave``       ``ahb_hrdata``             none
held read data (``response_rdata``)         ``xtc_config_engine``   ``ahb_hrdata``             none
==========================================  ======================  =========================  ====================================

The rule of section 6 holds for every SRAM pin and for the ``vnr_*`` ports. The
AHB-Lite outputs are the exception. The slave's state register drives them and
resets asynchronously on ``rst_fab_n``. This is accepted because ``rst_fab_n``
is HRESETn, asserted on a ``clk_fab`` edge, and resets the master at the same
time. No master samples these outputs while the reset takes effect. In the
partition, ``out_*`` and ``cfg_rdata`` also reset asynchronously. They reach only
the top's output register and the engine's held read data, which have no reset.
``scan_out`` is a feed-through in the RTL (section 7).

6.2 Reset of one domain
=======================

The effect of each reset alone is listed below.

====================================  ===================================  ====================================
Item                                  ``rst_vec_n`` alone                  ``rst_fab_n`` alone
====================================  ===================================  ====================================
pipeline valids and carried edges     cleared                              kept
pipeline data fields                  kept                                 kept
SEL, EN, EDGE, WEIGHT, DESKEW         cleared to 0                         kept
BYPASS and TABLES_READY               set to 1                             kept
table contents                        kept                                 kept
partition ``cfg_rdata``               cleared to 0                         kept
handshake                             ``ack``, request synchronizer and    ``req``, acknowledge synchronizer
                                      engine sequence cleared              and fabric state cleared
held fields and held response         kept                                 kept
engine port-0 registers               select 0 from the first edge in      kept
                                      reset, address and data kept
AHB-Lite slave                        answers ERROR, see below             state cleared, HREADYOUT 1, HRESP 0,
                                                                           HRDATA 0 from the assertion
``vnr_*``                             all 0 from the first edge in reset   kept
====================================  ===================================  ====================================

Every register and table is in the vector domain, so every valid AHB transfer
needs it. The fabric side takes the vector domain as in reset from the
assertion of ``rst_vec_n`` until two ``clk_fab`` edges after its release. A
transfer whose address phase is sampled while ``rst_vec_n`` is low, or at one
of the first two ``clk_fab`` edges after the release, is answered with ERROR.
One sampled at the third edge may still be answered with ERROR when the first
synchronizer stage misses the release, and one sampled later is accepted. These
ERROR responses, like the decode errors, come without a request to the vector
domain and without wait states.

A transfer already under way when ``rst_vec_n`` is asserted is answered with
ERROR from the first ``clk_fab`` edge at which the fabric side sees the reset,
unless it has already seen the transfer's acknowledge. An interrupted transfer is performed once or not at all, and it is
answered with ERROR or with its correct response. The outcome in each phase of
the handshake is given in the interface description, section 6.

6.3 Minimum lengths
===================

A reset's length is counted from its assertion edge A to its release edge. The
pipeline and the AHB slave clear within one edge of their reset, so the
handshake sets the length. After release, each synchronizer restarts from its
reset value, so the signal it watches must already be low at its first sample.
Otherwise a stale request would perform an aborted transfer, possibly a second
time, or a stale acknowledge would complete a new transfer that was never
performed. The worst cases below use the 12.5 ns crossing bound and the edge
counts of section 5.1, and keep at least one period of margin.

For ``rst_vec_n``, the fabric side must drop ``req`` before the vector request
synchronizer samples again.

===========================================================  ===========
Step, after A                                                Worst case
===========================================================  ===========
reset indication at the fabric synchronizer                  12.5 ns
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
``req`` low seen by the vector side                          37.5 ns
``ack`` raised at S+4                                        75.0 ns
``ack`` dropped at the next edge, since ``req`` is low       87.5 ns
``ack`` low at the fabric acknowledge synchronizer           100.0 ns
first sample after release at A + L                          L + 20 ns
===========================================================  ===========

L + 20 ns must be at least 100 + 12.5 ns, so ``rst_fab_n`` must last at least
5 ``clk_fab`` periods (100 ns). Four periods would put the first sample at
100 ns, with no margin against the old acknowledge.

The minimum lengths are 4 ``clk_vec`` periods (50 ns, 40 ns in release 3.2)
for ``rst_vec_n`` and 5 ``clk_fab`` periods (100 ns) for ``rst_fab_n``, alone
or together. These lengths hold with ``clk_fab`` at 20 ns and ``clk_vec`` at
the grade's period.
The testbench applies each reset at exactly these lengths.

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

Every flop is replaced by its scan twin after the floorplan, and the chains are
stitched by location after the first global placement. The partition's 2,442
flops form three chains of 814. No chain ends on the first stage of a
synchronizer. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_1`` behind
``xtc_clock_gate``, and ``scan_en`` drives its test enable, so every gate is
open during shift. In the RTL each ``scan_out`` bit is a feed-through of its
``scan_in`` bit.

``test_mode`` has no load in the partition, because the SRAMs that it controls
are at the top. The partition's sign-off configuration lists it as an allowed
unread input with that reason. Because the chains are inserted in layout, the
equivalence check compares the netlists with ``scan_en`` held at 0 and leaves
the scan path itself to the scan shift simulation.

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

8.1 Partition
=============

The partition die is 1,018.44 x 288.32 um, with a core of 1,007.40 x 277.44 um
inside margins of 5.52 um and 5.44 um. Each partition closes on the spine,
whose edge lies 1,030.4 um from the die edge, so a partition at least 1,000.4 um
long leaves a plain channel of at most 30 um at the die edge, and one at most
1,024.88 um long stays inside the top's core margin. Within these lengths the
outline follows from the synthesized netlist on every run, as section 11.2
derives, and the top's outline follows it. The channel at the die edge is
12.0 um.

All 480 pins lie on the long edge that faces the die centre (the south edge in
R0), on met2. They are grouped in four channel slices side by side, each
with its ``vic``, ``agg``, ``tab`` and ``out`` groups. The configuration and
reset pins sit west of the middle, the test pins east of it, and the clock pin
at the middle of the edge. At a pitch of 1.84 um the pins need 883 um of the
1,007 um edge.

The routed partition of run r17 is shown below, pin edge at the bottom. The four
channel slices show as four clusters of cells. The picture is drawn by
``flow/top/layout_picture.py`` from the partition's GDS.

.. image:: images/xtc_quad.png
   :width: 600

8.2 Top
=======

The outline is derived from the macro size of 455.3 x 446.46 um, 60 um
channels between macros, and the partition height, as the table below shows.
The die is rounded up to an even number of sites and of row pairs, so that the
two halves mirror each other on the placement grid.

============  ==================================================  ===========  ===========
Direction     Parts (um)                                          Sum (um)     Rounded
============  ==================================================  ===========  ===========
east-west     west strip 60, SRAM block 970.6, spine 220,         2,281.2      2,281.6
              SRAM block 970.6, east strip 60
north-south   partition 288.32, band 200, SRAM block 952.92,      1,929.56     1,931.20
              band 200, partition 288.32
============  ==================================================  ===========  ===========

An SRAM block is 2 x 455.3 + 60 = 970.6 um wide and 2 x 446.46 + 60 = 952.92 um
tall. The spine is 220 um wide (1,030.8 to 1,250.8 um, centre x = 1,140.8 um).
The partitions are rounded away from it to the site grid, which puts their
inner edges 220.8 um apart. The east-west sum is the die width. The
north-south sum is the core height, and core margins of 5.44 um bring the die
to 1,942.08 um. The die is 2,281.6 x 1,942.08 um (4.43 mm2, under the
specification's 4.48 mm2), a ratio of 1.17. The bands are 200 um tall rather
than the planned 140 um, because with 140 um global routing found 18% of the die
over capacity, up to 158% where the spine meets the bands (run r07).

The macros and partitions are placed as the table below shows. Coordinates are
the lower left and upper right corners in um.

============  ===========  ========================  ========================
Instance      Orientation  Lower left                Upper right
============  ===========  ========================  ========================
``u_quad0``   R0           11.96, 1,648.32           1,030.40, 1,936.64
``u_quad1``   MY           1,251.20, 1,648.32        2,269.64, 1,936.64
``u_quad2``   MX           11.96, 5.44               1,030.40, 293.76
``u_quad3``   R180         1,251.20, 5.44            2,269.64, 293.76
``u_table0``  R180         59.80, 1,001.04           515.10, 1,447.50
``u_table1``  R180         575.46, 1,001.04          1,030.76, 1,447.50
``u_table2``  MX           1,251.20, 1,001.04        1,706.50, 1,447.50
``u_table3``  MX           1,766.86, 1,001.04        2,222.16, 1,447.50
``u_table4``  MY           59.80, 494.58             515.10, 941.04
``u_table5``  MY           575.46, 494.58            1,030.76, 941.04
``u_table6``  R0           1,251.20, 494.58          1,706.50, 941.04
``u_table7``  R0           1,766.86, 494.58          2,222.16, 941.04
============  ===========  ========================  ========================

The partitions are mirrored so that the pin edge of each faces the die centre.
They close on the spine and sit flush with the north or south edge of the core,
so the spine, which holds logic, is the only space between two partitions. The
widest plain channel beside a partition is the 12.0 um between its outer short
edge and the die edge. In R0 a macro has port
0 on its south and west edges and port 1 on its north and east edges. Each
orientation turns port 0 towards the band of its partition, and in the inner
column also towards the spine, so that port 1 faces the middle channel of the
block or the outer strip.

The regions between the placed instances are used as listed below.

================  =======================  ============================================================
Region            Size (um)                Contents
================  =======================  ============================================================
crossbar bands    full width x 200         crossbar, crossbar register, SRAM port logic and buffers,
                                           north band for ``u_quad0`` and ``u_quad1``
spine             220, full height         input register (north), output register (south),
                                           north-south buses, clock trunk
west strip        59.8 x 952.92            AHB-Lite slave, crossing, configuration engine, AHB and
                                           scan pins, far-port wiring of ``u_table0`` and ``u_table4``
east strip        59.44 x 952.92           far-port wiring and pin buffers of ``u_table3`` and
                                           ``u_table7``
================  =======================  ============================================================

Each macro's second port has its pins on the far edges, and its read data may
drive only 27.6 fF. The 60 um channels and the two strips carry those wires and
the buffers next to the pins, in rows wide enough for tap cells. A soft
blockage keeps the placer's logic out of the middle channels while repair can
still put buffers there. Without the east strip the east macros would end at
the east edge of the die, with no room for the far-port wiring of ``u_table3``
and ``u_table7``.

The spine carries about 430 north-south signals: the south band's gather
(16 x 7 = 112), the victims of the south partitions (2 x 48 = 96), the outputs of
the north partitions (2 x 96 = 192) and about 30 for configuration, reset and
test. The macros block met1 to met4 and met5 runs east-west, so these signals
use met2 and met4. In 220 um there are 478 met2 tracks (0.46 um pitch) and 239
met4 tracks (0.92 um pitch), so the buses take 60% of the tracks and leave room
for the clock trunk and the supply straps. The routed top has no global-route
overflow (run r17).

8.3 Release 2.0
===============

Release 2.0 places the same instances in the same order and orientations as
release 1.0, in an outline 10% smaller. Each part is derived again below from
what it carries, and the trial layouts T1 to T8 of runs r25 to r28 bound the
parts that the derivation alone cannot settle. The figures of this section
come from flow runs, not from sign-off. A near-square outline has a ratio of
at most 1.2.

The east-west parts are listed below. Their sum is rounded up to an even
number of sites, as in release 1.0.

===================  ==========  ============================================================
Part                 Width (um)  Reason
===================  ==========  ============================================================
west strip           30          side edges of the far ports of ``u_table0`` and
                                 ``u_table4`` with the buffers at their pins, and the
                                 AHB-Lite and scan pins
SRAM block           950.6       two macros of 455.3 um and the column channel
column channel       40          side edges of two far ports, and the H-tree branch on met4
(in each block)                  with its buffer beside the channel
spine                180         384 ``vnr_*`` pins at 0.46 um need 176.6 um, and the
                                 north-south signals take 73% of its tracks
SRAM block           950.6       as the west block
east strip           30          side edges of the far ports of ``u_table3`` and
                                 ``u_table7`` with the buffers at their pins
sum                  2,141.2     die width 2,141.76 um
===================  ==========  ============================================================

The north-south parts are listed below. Their sum is the core height,
rounded up to whole row pairs, and core margins of 5.44 um are added to it.

===================  ===========  ============================================================
Part                 Height (um)  Reason
===================  ===========  ============================================================
partition            304.64       54% of its rows at a length that ends within 30 um of the
                                  die edge (section 11.2)
band                 160          routes where the spine meets the band, which overflowed
                                  at 150 um
SRAM block           918.92       two macros of 446.46 um and the row channel
row channel          26           the edges of four far ports that carry the read data,
(in each block)                   with a buffer beside each read-data pin, and the H-tree
                                  legs on met5
band                 160          as the north band
partition            304.64       as the north partition
sum                  1,848.2      core 1,849.6 um (340 row pairs), die 1,860.48 um
===================  ===========  ============================================================

Each macro's far port has 20 pins. Eleven lie on met4 on the edge that faces
the row channel, the 8 read-data bits among them, and nine (address, clock and
select) lie on met3 on the edge that faces a column channel or a strip.
Because read data may drive only a small load (section 8.2), a buffer sits
beside each read-data pin, and every channel and strip must keep rows with
tap cells for such buffers. A row shorter than 14 um gets no tap cell. With
the 5 um halo on each side, a 40 um column channel leaves rows of 29.9 um. A
30 um strip, beside the core margin, leaves rows of 19.32 um. The 26 um row
channel leaves four whole rows, which run the full width of the die.

The smallest width of each part that the trials support, and what bounds it,
are listed below.

===============  ==========  ==============================================================  ==========
Part             Floor (um)  Bound                                                           Runs
===============  ==========  ==============================================================  ==========
spine            180         The south pin row. At 160 um global routing overflowed at       r26
                             that row, up to 204% of capacity, and only there.
bands            160         The routes where the spine meets the band. At 150 um the        r25, r26,
                             junction overflowed (187%). At 160 um it was clear in T3,       r28
                             and in T8 with release 1.0's pin order.
column channel   40          The H-tree branch buffer. At 30 um a tap cell took the          r27
                             mirrored place of the east branch buffer, which moved to
                             0.24 um from its track, under the 1 um jog minimum of met3.
                             The 11 um jog that followed was not tried at 30 um.
row channel      26          Not tried below 26 um. The four rows hold the read-data         r28
                             buffers and the H-tree's branch buffers.
strips           30          The far-port wiring and the tap rows. Band logic that the       r25
                             placer spread into the strips crowded the far-port wires
                             (292% beside ``u_table3``), so the strips are closed to it.
                             Not tried below 30 um.
===============  ==========  ==============================================================  ==========

The floor is the outline chosen. A 30 um column channel would narrow the die
by 20.24 um, but the spine edge would then lie 970.76 um from the die edge,
and a partition that ends within 30 um of the die edge would be one row pair
taller (948.06 x 310.08 um). The outline of trial T4, with 30 um channels both
ways, came to 3,981,669 um2, only 0.08% under the outline chosen (run r27).

The die is 2,141.76 x 1,860.48 um (3,984,702 um2), 10.07% under release
1.0's 4,431,050 um2 and under the goal of 3,988,000 um2 in the sign-off
configuration of the release 2.0 top. Its ratio is 1.15 (release 1.0: 1.17).

The spine carries the 430 north-south signals of section 8.2. At 180 um it
has 391 met2 tracks (0.46 um pitch) and 196 met4 tracks (0.92 um pitch), so
the signals take 73% of its 587 tracks, against 60% of 717 in release 1.0.
The pin rows at its ends bound it more closely than its tracks. The south
row holds the 384 ``vnr_*`` pins at 0.46 um on alternate met2 and met4
tracks, which need 176.6 um. The north row holds 194 pins at 0.69 um on
alternate tracks, 134 um in the middle of the north spine gap. That gap is
closed to logic, so the row's width sets the plain channel beside the
partitions: at 0.46 um the row spanned 89 um and left 34.5 um beside
``u_quad0`` (run r30), at 0.69 um it leaves 15.2 um (run r31).

The bands hold most of the top's own cells, about 88,000 um2 each at placement
(run r25). A 160 um band leaves 150 um of rows between the halos, about
320,000 um2 across the die, so its rows are far from full and its height is
set by routing. Every bit of the gather feeds all 64 slots of its band (8
victims of 8 slots each), so the 112 bits of the south band's gather come down
the spine and spread along the whole band. The band's crossbar register then
drives 448 ``agg_*`` bits into the pin edges of its two partitions. Run r07
overflowed where the spine meets the bands because the placer had packed the
crossbar's selects into the spine between the SRAM blocks, and their outputs
crowded into the junction. In release 2.0 it did the same in the spine between
the partitions and, with that closed, in the strips (run r25). Soft blockages
therefore close the spine, except where it crosses the bands, and both strips
to logic, and only repair may put buffers there. The crossbar, its select
words and its register stay in the bands, which face the pin edges of the
partitions that they drive.

The partition keeps release 1.0's pin order of four channel slices at 1.84 um.
Trials T2 to T7 moved the ``vic_*`` and ``out_*`` pins of every slice to the
spine end of the pin edge at 1.38 um, so that their wires would not run along
the band. That put 144 pins of each partition at the corner where the spine's
buses reach the band, and the band overflowed at that corner in trials T5 and
T7 (200% at 158 um and 216% at 160 um, run r28). With the slices spread along
the edge, global routing ended without overflow. Placement regions that held
the input and output registers in the spine between the partitions made the
corner worse (641%, run r28), so these registers are placed in the bands.

No north-south bus moves to the macro channels, because the spine's width is
set by its south pin row, so a bus taken out of the spine saves no area. The
column channel could take only buses that serve one side of the die. The south
band's gather serves both, since each half of the band needs all 112 bits, so
it would run in the column channels of both sides. A 40 um channel has about
130 vertical tracks, and about 40 macro signals and the tree branch already
use it, so the gather does not fit. In release 1.0's 60 um channels it would
have fitted by count, at the cost of 40 um of die width. The outputs of a
north partition (96) serve one side but do not fit beside the macro signals
either. The victims of a south partition (48) would fit, but they stay in the
spine, which has room for them. Moving them was not tried.

The macros and partitions are placed as the table below shows (floorplan of
run r28). Coordinates are the lower left and upper right corners in um, and
the orientations are those of release 1.0.

============  ===========  ========================  ========================
Instance      Orientation  Lower left                Upper right
============  ===========  ========================  ========================
``u_quad0``   R0           15.18, 1,550.40           980.72, 1,855.04
``u_quad1``   MY           1,161.04, 1,550.40        2,126.58, 1,855.04
``u_quad2``   MX           15.18, 5.44               980.72, 310.08
``u_quad3``   R180         1,161.04, 5.44            2,126.58, 310.08
``u_table0``  R180         29.90, 943.24             485.20, 1,389.70
``u_table1``  R180         525.32, 943.24            980.62, 1,389.70
``u_table2``  MX           1,161.04, 943.24          1,616.34, 1,389.70
``u_table3``  MX           1,656.46, 943.24          2,111.76, 1,389.70
``u_table4``  MY           29.90, 470.78             485.20, 917.24
``u_table5``  MY           525.32, 470.78            980.62, 917.24
``u_table6``  R0           1,161.04, 470.78          1,616.34, 917.24
``u_table7``  R0           1,656.46, 470.78          2,111.76, 917.24
============  ===========  ========================  ========================

The partitions close on the spine, and the channel between each partition's
outer short edge and the die edge is 15.18 um.

The regions between the placed instances are used as listed below. Every
region but the bands is closed to logic by a soft blockage, so it holds only
the cells that its wiring needs and those that repair adds. The spine is
open where it crosses the bands.

================  =========================  ============================================================
Region            Size (um)                  Contents
================  =========================  ============================================================
crossbar bands    full width x 160.70        crossbar, crossbar register, input and output registers,
                                             SRAM port logic and buffers, configuration engine,
                                             AHB-Lite slave at the west ends, H-tree tap buffers
spine             about 180, full height     north-south buses, H-tree trunk and centre buffer, root of
                                             the top's own tree, port buffers of the ``seq_*`` pins
                                             (north) and ``vnr_*`` pins (south)
west strip        29.90 x 918.92             AHB-Lite and scan pins, far-port wiring and buffers of
                                             ``u_table0`` and ``u_table4``
east strip        30.00 x 918.92             far-port wiring and buffers of ``u_table3`` and
                                             ``u_table7``
column channels   40.12 x 918.92             far-port wiring and buffers of the two macros beside each,
                                             H-tree branch
row channels      950.72 x 26.00             far-port wiring and read-data buffers of the four macros
                                             of each block, H-tree legs and branch buffers
================  =========================  ============================================================

8.4 Release 2.1 spare cells
===========================

Release 2.1 is release 2.0 with groups of spare cells at both levels, so
that a later change of function can be made in metal alone. Function,
outlines, pins, macro places, H-tree taps and power grid are release 2.0's.

The pool holds the cell types that an ECO of this design takes: inverters,
NAND2 and NOR2, AOI21 and OAI21, MUX2, XOR2 and XNOR2, a buffer, and scan
flip-flops with an asynchronous reset. The counts come from two changes.
ECO 1 added 206 cells and removed 148 in the partition, mapped to the whole
library (56 inverters, 56 OAI22, 16 NAND2, 13 OAI21, 12 XOR2 and 53 others),
nearly all in the four channels' reorder stages. ECO 2 (release 2.2, a pair
gap of 12 steps in section 2.7) mapped to the pool's types alone needs 273
gates, 68 to 73 in each channel, because it rebuilds the compare and the
time of slot 2v+1 of each channel's reorder stage. Both changes touched the
pair rule of the output stage, the part of the design that the pin's timing
verniers bind, so the pool is weighted to it.

The partition therefore has two kinds of group. A stage group stands at the
centre of each channel's reorder stage, which the placement script finds by
query (the registers of ``u_reorder``), and holds one channel's change of
ECO 2's size and types with about 15% to spare. A grid group covers the rest
of the core with a few cells of every type. Every group holds a flip-flop
and each cell type, so every register lies within the reach of a group that
holds each type.

===========  ===========  ===============  ==============  ====================
Type         ECO 2 needs  Stage group (4)  Grid group (4)  Partition (8 groups)
===========  ===========  ===============  ==============  ====================
NAND2        93           25               2               108
OAI21        67           18               1               76
NOR2         41           13               1               56
AOI21        36           11               1               48
inverter     32           12               1               52
XOR2         4            1                1               8
XNOR2        0            1                1               8
MUX2         0            1                1               8
buffer       0            2                1               12
flip-flop    0            1                1               8
tie cell     0            9                1               40
===========  ===========  ===============  ==============  ====================

The partition's pool is 424 cells and 2,122 um2, 0.76% of its core. The
utilization band of 53.5% to 54.5% left 752 um2 above release 2.0's 54.23%,
so the rest is taken from the partition's own cells. Release 2.0's repairs
sized every cell of the partition together at placement and again after the
clock tree, which cost 1.0% and 0.7% of the area for a setup slack at
sign-off of +0.734 ns. Release 2.1 gives the slack beyond the setup margin
of 0.30 ns back for area, runs no setup repair after the tree, and every
setup repair sizes only the cells of failing paths. The partition then
routes at 54.24% (run r37). A margin of 0.10 ns saved another 0.1 point,
but the aggressor inputs' setup in the partition's timing view then grew by
0.1 ns and the top missed setup by 0.358 ns on them.

The groups are placed by ``flow/r21/spares.tcl`` right after global
placement. A stage group stands in rows of at most 48 um around the centre
of its stage's registers, with a tie cell at the start of each row and after
every twelve cells, so that each tie net stays short: a change in metal lays
anew the tie nets of the spares that it uses. The stage groups serve the
band of 100 um along the pin edge, where the reorder stages lie. A grid
group stands in rows of at most 30 um. The region above the band is cut into
the fewest equal boxes whose half diagonal, plus the group's own, is within
the reach of 180 um, and a grid group stands at the centre of each box,
which gives four in a row. Every register of the partition lies within
180 um of every type, the farthest 176.1 um from an XNOR2 (run r37). At the
top the regions are the four halves of the bands east and west of the spine,
which give four grid groups each at a reach of 160 um, since the spine,
strips and channels stay closed to logic; the top has no stage group.

Each tie cell's low output ties the combinational inputs and the flip-flop's
data input of its cells, its high output the flip-flop's reset, and every
output is open. The gates and tie cells are kept from repair. The
flip-flops are left free, because the tree builder stops on a flip-flop that
it may not touch. Each one is clocked from the level's ``clk_vec`` port net
before the tree is built, so that the tree reaches it like any register and
a metal change can use it without a new branch. Its scan enable is
``scan_en`` and the stitch stage puts it on a chain, so that a used spare
flip-flop is scanned without a new chain.

``flow/r21/spare_report.py`` lists every spare of a routed level by name,
type, group and place (``reports/7_spares.txt``), and fails if an input has
left its tie, an output drives a net, or a register lies farther than the
reach from the nearest cell of any type.

Release 2.1's first pool (run r33, released at commit 0b40fb8) had eight
groups of 42 cells on a grid of 160 um reach and no stage group. ECO 2 could
not be made on it in metal alone (run r35): each reorder stage drew on
groups 100 um and more away, and the route with the other wires held left
violations in the packed groups. The revised pool replaced it.

----------------------
9 Clock tree and power
----------------------

Each partition has its own tree from the clock pin at the middle of its pin
edge. In the partition first full pass it has 73 buffers in 6 levels, with
1.66 ns insertion at ss (0.93 ns at tt and 0.62 ns at ff) and 0.114 ns skew.
The tree may use any buffer or inverter of the library, which cut insertion by
0.18 ns at the same skew compared with clock buffers alone.

The ``clk_vec`` H-tree of the top is placed and drawn by its own script
(``flow/top/htree.tcl``), which finds the partitions' clock pins by query and
refuses taps that break the mirror. Its trunk runs on
met4 down the spine from the clock pin to the die centre, about 963 um. Its
horizontal legs run on met5 along the midline to the middle channel of each
SRAM block, about 625 um, and its vertical legs run on met4 in that channel to
a tap buffer beside the partition's pin edge, about 669 um. The tap buffer
drives the partition's clock pin through a short routed net, which is where
the balance of the two levels puts its delay buffers.
The four legs are mirror images, so the taps match within the 0.15 ns target.
Top registers, clock gates and SRAM clock pins hang on a tree that is built
below a root buffer beside the centre buffer, on the trunk. ``clk_fab`` has a
small tree in the west strip.

The top's tree is built from clock buffers (clkbuf_1 to clkbuf_16) on clusters
of up to 30 registers within 120 um, with edges held to 0.25 ns at ss, which
keeps them under sign-off's 150 ps at tt. The registers behind a clock gate are
gathered in groups within 150 um of a leaf buffer, and a buffer beside the gate
drives the leaves, so that no gate drives a long wire. Once the tree is built,
the mean arrival at the top's sinks is compared with the mean arrival at the
partitions' registers, which is the tap's arrival plus the partition's own
latency read from its timing view at ss (``min_clock_tree_path`` and
``max_clock_tree_path`` at the tap's slew). The earlier side then waits for the
later one: the top's sinks by clock buffers after the top's root, or the
partitions by the same clock buffers after each of the four tap buffers. The
tree builder's latency for the top's own sinks varies by about 0.5 ns between
layouts, and the balance follows it without any value set by hand (runs r13
and r14).

In run r14 the four taps arrive within 0.010 ns at ss, the latest register sees
4.11 ns of insertion, and the skew across the block is 0.380 ns. About six
buffer stages bring the tap at about 2.1 ns, one delay buffer adds about
0.1 ns, and the partition's own tree adds its measured 1.7 ns. Every path
between the levels launches and captures on different legs below the centre.
With 5% OCV on about 2.5 ns of latency below the centre at each end, the derate
costs about 0.25 ns of setup and hold margin.

Each partition has met1 rails and met4 straps (1.6 um wide at a 55.2 um pitch),
with its supply pins on met4. The top joins them, and the met4 rings of the
macros, from met5 straps (1.6 um wide at a 27.2 um pitch). The static drop limit
of 3% per rail is split as 1.5% within a partition and 1.5% at the top (24 mV
each at 1.60 V), with each SRAM taken at 4 mW.

In release 2.0 the H-tree keeps its structure and layers in the smaller
outline, and its buffers are placed as the table below shows (H-tree stage of
run r28). The trunk runs at x = 1,040.98 um from the root buffer to the
centre buffer, about 922 um. The legs run at y = 936.70 um in the row
channels, about 603 um each way from the die centre (x = 1,070.88 um). The
branches run at x = 498.18 um and 1,643.58 um in the column channels, about
612 um north and 615 um south to the tap buffers beside the partitions' pin
edges.

==============================  ====================  ===========  ============================
Buffer                          Position (um)         Orientation  Place
==============================  ====================  ===========  ============================
``clk_vec_htree_root``          1,017.98, 1,852.32    MX           north end of the spine
``clk_vec_htree_centre``        1,051.56, 930.24      R0           spine, at the midline
``clk_vec_top_root``            1,054.78, 924.80      R0           spine, at the midline
``clk_vec_htree_west``          478.86, 930.24        R0           west row channel
``clk_vec_htree_east``          1,653.70, 930.24      MY           east row channel
``clk_vec_htree_west_north``    488.98, 1,542.24      MX           north band, ``u_quad0`` tap
``clk_vec_htree_east_north``    1,648.18, 1,542.24    R180         north band, ``u_quad1`` tap
``clk_vec_htree_west_south``    488.98, 315.52        R0           south band, ``u_quad2`` tap
``clk_vec_htree_east_south``    1,648.18, 315.52      MY           south band, ``u_quad3`` tap
==============================  ====================  ===========  ============================

Each buffer pin meets its track by a jog of 11 um on met3, against 3 um in
release 1.0. A buffer whose place is taken by a tap cell moves along its row
by up to its own width and a tap (9.7 um), and the longer jog keeps every jog
over the 1 um minimum of met3 wherever the taps fall (run r27). At the clock
tree stage of the flow the four taps arrive within 0.019 ns of each other at
ss (run r28). The power grid keeps the layers, widths and pitches given above,
and the split of the drop limit between the levels.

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
                                      the block, over every clock sink, SRAM
                                      clock pins included
tap arrivals                          within 0.15 ns of each other
hold buffers                          under 8% of cell area
static IR drop                        3% per rail (1.5% per level), SRAM at 4 mW
====================================  ==============================================

Skew is the spread of one clock's arrivals at ss, midway between the early
and late derates, over every register and every SRAM clock pin at the edge
on which it samples its inputs, which is the rising edge for the SRAMs.

Every port budget below is an input or output delay counted from the mean
arrival of the port's clock at the registers, and every minimum is 0 unless
given.

10.1 Top port budgets
=====================

The top's budgets are listed below.

============================  ========================  ==============  ==============
Ports                         Clock                     func (ns)       shift (ns)
============================  ========================  ==============  ==============
``seq_*``                     clk_vec                   in 5.0          in 5.0
``vnr_*``                     clk_vec                   out 6.25        out 6.25
``rst_vec_n``                 clk_vec                   in 2.5          in 2.5
``ahb_*``                     clk_fab                   in and out 9.0  in and out 9.0
``rst_fab_n``                 clk_fab                   in 9.0          in 9.0
``scan_in[14:0]``             clk_vec                   in 5.0          in 20.0
``scan_out[14:0]``            clk_vec                   out 6.25        out 20.0
``scan_in[15]``,              clk_fab                   in and out 9.0  in and out 20.0
``scan_out[15]``
``scan_en``                   both                      constant 0      in 20.0
``test_mode``                                           constant 0      constant 1
============================  ========================  ==============  ==============

The first and last flop of each chain are functional registers, and the scan
ports therefore stay timed in the func mode, with the budget of the functional
ports of the chain's clock. ``rst_vec_n`` has a short budget because the partition needs it by
6.0 ns (section 10.2), which leaves the top 3.5 ns to spread it over the die.

10.2 Partition port budgets
===========================

Every boundary path of the func mode has 12.5 - 0.35 = 12.15 ns. The budget is
the top's share of it, and the partition keeps the rest, as the table below
shows. The partitions are mirror images of one hardened block, so the top's
share must hold at the farthest of the four placements. In the shift mode the
capture paths keep the func budgets, and only the ports named in the shift rows
change.

============================  ==============================  ==============  ==========  ==============================================
Ports                         Path                            Budget (ns)     Part. (ns)  Top's use of the budget
============================  ==============================  ==============  ==========  ==============================================
``vic_*``                     input register n+1 to window    in 3.0, min     9.15        input register at the north end of the spine,
                              sums n+2                        0.2                         its clock-to-output and the buffered wire to
                                                                                          the slice pins
``agg_*``                     crossbar register n+2 to table  in 1.2, min     10.95       crossbar register in the band beside the pin
                              address n+3                     0.2                         edge, clock-to-output (about 0.7 ns) and the
                                                                                          boundary wire (about 0.4 ns)
``tab_ren``, ``tab_addr``     table address n+3, through the  out 5.5, min    6.65        port-0 selection, wire to the macro pins,
                              add and saturation, to the      0.0                         far-port buffers and SRAM setup (about
                              SRAM latch n+4                                              0.1 ns, estimate)
``tab_rdata`` (func)          SRAM read after the falling     in 8.5, min     3.65        falling edge at 6.25 ns, read (about 0.6 ns,
                              edge to read data n+5           6.25                        estimate) and return wire (up to 1.65 ns).
                                                                                          The data never change before the falling edge.
``tab_rdata`` (shift)         wrapper pattern to read data    in 25.0, min    24.65       half the period, because the wrapper returns a
                              n+5                             0.2                         function of its pins at once
``cfg_*`` inputs              configuration engine to         in 4.0, min     8.15        engine registers in the west strip, up to
                              partition registers             0.2                         about 1.8 mm of buffered wire
``cfg_rdata``                 partition register to the       out 8.0, min    4.15        the same wire back and the setup of the
                              engine's held read data         0.0                         engine's register
``out_*``                     reorder register n+7 to         out 8.0, min    4.15        wire from the pin edge to the output register
                              output register n+8             0.0                         at the south end of the spine, and its setup
``rst_vec_n``                 reset pin to recovery and       in 6.0, min     6.15        2.5 ns outside the top and 3.5 ns for the
                              synchronous clear paths         0.2                         reset buffers over the die
``scan_*`` (func)             first and last flop of each     in 6.0 and out  6.15, 4.9   the top's 5.0 ns in and 6.25 ns out at its
                              chain                           7.25, min 0.2               west-strip pins, and about 1.0 ns of wire
``scan_en``, ``scan_*``       shift paths                     in and out      24.65       the top's 20 ns at its scan ports and about
(shift)                                                       25.0, min 0.0               5 ns of wire across the die
============================  ==============================  ==============  ==========  ==============================================

``test_mode`` is held by case analysis in both modes and has no budget.

In the func mode ``scan_en`` is 0, so the scan input of a chain's first flop is
not selected, and the paths that matter on these ports run from the last flop
of a partition chain to the top's ``scan_out``. The partition's budgets on them
are the top's port budgets with the wire across the die added.

Hold on every boundary path is checked at the fast corner with the 50 ps
uncertainty, against the minimum budgets within each partition. Flat timing of
both levels, with all four placements, holds the budgets in both modes at ss
and ff (run r17). It reads each level's netlist and the parasitics of the
level's sign-off run at the corner, which carry the kit's via cut
resistances that the flow's own extraction lacks (run r24).

--------------------
11 Sizes and margins
--------------------

11.1 Critical path
==================

The one-cycle path from the crossbar register into the table-address register
at n+3 carries the eight-way window compare, weight select and sum. The slow
corner estimate of the plan for that path, with a carry-propagate add and
saturation inside the cycle, is given below.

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
+1 of each negation kept as a carry bit. This takes the carry-propagate add and
the saturation (2.9 ns) out of the cycle, at the cost of a second sum vector and
two carry bits (about 10 more flops a channel). The add and the saturation run
on the way to the SRAM, within the ``tab_addr`` budget of section 10.2. The
latency does not change.

The one-hot select in the estimate assumes that the bucket is known as a
one-hot code. An earlier version counted the seven compares of each slot
instead and missed this path by 1.06 ns in trial synthesis. The window stage
now sorts the seven sums one cycle earlier (section 3), which costs about 1,100
cells a partition.

In the partition first full pass this path is the partition's worst setup path,
with +1.076 ns of routed slack at ss. Seen from the top, the same path from the
crossbar register into ``agg_coarse`` of ``u_quad3`` is the worst path of the top
first placement, at -0.044 ns (section 12.3).

11.2 Partition area
===================

The specification's utilization of 54% is reached in the routed partition,
within one row of the outline (53.5% to 54.5%, cells and taps over the rows).
A core sized at 54% of the first netlist would end at 61 to 71%, because about a
sixth of the cells are flops, scan adds 11 to 13% of area, and the clock tree,
repair, tap and hold cells add 7 to 10 points of utilization. The core is
therefore sized from the synthesized area with a growth factor measured on a
routed partition:

   core area = synthesized area x 1.258 / 0.54

The factor was first derived from the routed partition of run r06, as the
table below shows, and came to 1.272. A core sized with it (run r10, 999.12 x
282.88 um) routed at 53.4%, because its lower outline needed less clock tree
and repair than r06. The same steps measured on run r10 give 1.258, and the
core sized with that (run r11) routes at 53.8%.

=========================================  =========  =========
Step                                       r06        r10
=========================================  =========  =========
scan twins                                 1.127      1.127
port, fanout and scan-enable buffers       1.058      1.058
clock tree and hold buffers                1.034      1.023
all cells over the synthesized area        1.233      1.219
taps, share of the rows                    1.68%      1.69%
factor at 54% of the rows                  1.272      1.258
=========================================  =========  =========

The synthesized area is 119,993 um2, so the core needs 279,520 um2. The
floorplan takes the tallest outline of whole row pairs (5.44 um) whose length
at that area is at least 989.36 um, the core of a partition that ends 30 um
from the die edge (section 8.2). That is 51 row pairs, or 277.44 um, and a
length of 1,007.40 um on the site grid. The utilization is 42.9% at synthesis
and 53.8% after routing.

In release 2.0 the synthesized area is 120,365 um2, so the core needs
280,407 um2. The spine's edge lies 980.88 um from the die edge, so the
partition must be at least 950.88 um long (a core of 939.84 um) to leave a
plain channel of at most 30 um, and at most 975.36 um long to stay inside
the top's core margin. The tallest outline of whole row pairs is then 54 row
pairs, or 293.76 um, with a core length of 954.50 um on the site grid. The
die is 965.54 x 304.64 um (294,142 um2), a ratio of 3.17 against release
1.0's 3.53, and the channel at the die edge is 15.18 um. In the flow's own
run the utilization is 42.9% at synthesis and 54.2% after routing, with
12,029 cells (run r28).

11.3 SRAM read margin
=====================

The read data come after the falling edge, so the path to the read-data
register at n+5 has half a period. With the ``tab_rdata`` budget of 8.5 ns the
partition keeps 3.65 ns for its input wire, the multiplexer that zeroes an
unread correction and the setup. The top keeps 2.25 ns after the falling edge
for the read (about 0.6 ns) and the return wire (up to 1.65 ns). The figures rest
on the macros' typical view and are estimates. Section 14 times the read again
with the measured bound.

11.4 Aggressor slots
====================

``AGGRESSORS`` sets the partition size more than any other choice, because the
aggressor port (28 x A bits), the window compares and the sum grow with it. The
first synthesis of the partition and the trial syntheses at the other accepted
values gave the counts below.

==========  ================
AGGRESSORS  Partition cells
==========  ================
8           10,267
7           about 9,800
6           about 9,000
==========  ================

Eight slots bring the partition nearest its estimate of 13,000 cells, so
``AGGRESSORS`` is 8.

----------
12 Results
----------

12.1 Testbench
==============

The self-checking testbench of the top compares every output bit in every cycle
with the reference model. Its twelve runs on the RTL all pass, as listed below.
The sign-off command runs them on the netlists as well (gate simulation), where they pass (run r17).

==================================  ====================================================  ======
Run                                 Content                                               Result
==================================  ====================================================  ======
``+test=workload``                  sustained traffic on every channel, 16.00 edges a     pass
                                    cycle, latency 9 cycles
``+test=directed``                  directed cases of the model, negative window sums     pass
                                    at the bucket edge, carried edges against DESKEW
                                    writes in traffic
``+test=random``                    random configuration and traffic from the model       pass
``+test=ahb``, seeds 1 and 9        register map, sizes, errors, bursts, BYPASS in        pass
                                    traffic
``+test=reset_vec``, seeds 2 and 7  ``rst_vec_n`` at 4 periods in each cycle of a         pass
                                    transfer, from a random start state
``+test=reset_fab``, seed 3         ``rst_fab_n`` at 5 periods in each cycle of a         pass
                                    transfer, first transfer right after release
``+test=reset_both``, seeds 4, 8    both resets together at their minimum lengths         pass
``+test=reset_table``, seed 5       ``rst_vec_n`` in each cycle of a run of table         pass
                                    writes, with read-back
``+test=test_mode``, seed 6         scan observe pattern of the SRAM wrappers, every      pass
                                    weight term with its weight and its complement
==================================  ====================================================  ======

``scan_out`` is compared with ``scan_in`` only where the design passes them
through, as the RTL does. Before the first clock edge the testbench drives two
complementary patterns on ``scan_in``, and each group of chains (one partition,
or the top's own four) whose ``scan_out`` follows both is compared in every
cycle after that. No flop has been clocked at that time, so a stitched netlist
never follows, and its chains are left to the scan shift simulation.

The ``test_mode`` run checks the weight terms through the observe pattern,
which carries the table index of every event. A term (victim, slot, bucket and
whether the two polarities are equal) counts as seen only where the index shows
it. The same channel must have a valid event in the cycle before, whose
correction carries the pattern, and the victim's sum must lie between -96 and
95, so that saturation cannot hide a change of one weight bit (at most 32). The
run sees all 2,048 terms with the random weights, then writes the complement of
all 1,024 weights and sees every term again. Each weight bit is then seen at 0
and at 1 while its bucket is selected, whatever value the random weights gave
it. The second pass lengthens the run from 12.1 s to 17.4 s on the RTL.

The directed run also tests the sign of every sorted window sum. A negative
sum k is reached by every aggressor, so a fault that reads its sign bit as 0
moves an aggressor from bucket k+1 to bucket k exactly when sum k is negative
and sum k+1 lies above the aggressor's coarse time. The ports can produce this,
because a victim coarse below -EDGE gives a negative sum. In the case the four
channels of ``u_quad0`` have the edges -32, -26, -21, -16, -11, -6 and -1. Each
of them in turn takes the victim coarse 28 - 5k for k = 0 to 5 against
aggressors at coarse 0, which puts sum k at -3 or -4 and sum k+1 at 2. The
victims left at coarse 0 have every sum negative and every aggressor in bucket
7, which tests k = 6. Every slot has one weight of 5 to 15 in the odd buckets
and 0 in the even ones, and the table entry that the lower bucket would select
is written with another value. The generator checks that all 224 combinations
of victim, slot and sorted sum are reached. The case adds 3,917 cycles to the
run (8,071 to 11,988) and lengthens it by the same ratio, from 2.2 s to
about 3.3 s on an idle machine. Only the partition's own four channels
are tested in this way, to keep the run short, so at the top the same fault in
``u_quad1`` to ``u_quad3`` is found only where the random cases reach it.

The directed run also tests the pair rule of section 2.7 in all 16 channels.
Each channel takes an own edge 1 step before the carried edge, at its time,
and 7, 8 and 9 steps after it, with either polarity carried first, two pairs
of equal polarity, lone carried edges and an early own edge after a late one
of the period before. These cases run with BYPASS clear and again with BYPASS
set. With BYPASS set both edges of a pair take the same DESKEW, so the own
edge comes at least 1 step after the carried one, and the first two cases
need a DESKEW write that acts between the two events. The testbench measures
the edge at which a DESKEW write acts after its start and starts these writes
at the same phase of the two clocks, so that the model file gives their
outputs exactly. In the same way each channel gets a carried edge at 765
against an own edge at 0, which leaves at 773. Independently of the model,
every run checks in every cycle that slot 2v+1 is valid only with slot 2v
and comes at least 8 steps after it.

The twelve runs take 13.8 s together in the sign-off command's bench check
of release 1.1, and 15.0 s in release 1.0's (run r22), against the 40 s that
the command allows. Earlier measurements of release 1.0 on a more heavily
loaded machine gave 36 to 40 s.

The mutant check of the sign-off command gives the figures below.

=========  ====================  ======================  =========
Level      Drawn over all        Drawn in control        Survivor
           modules, caught       logic, caught
=========  ====================  ======================  =========
Partition  29 of 30              20 of 20                24
Top        29 of 30              20 of 20                2
=========  ====================  ======================  =========

At the top, mutant 29 (``rtl/xtc_quad_term.sv`` line 56, bit 3 of bucket 0's
weight masked in slot 6 of channel 15) survived the random weights alone,
which give this weight (6'b110101) a 0 in bit 3, and is caught by the
complemented pass. At the partition, mutant 21 (``rtl/xtc_quad_term.sv`` line
26, the sign bit of the sixth sorted window sum stuck at 0 in the compare of
slot 1 of channel 2) survived the earlier directed cases, in which no negative
sum decided a bucket with unequal weights on its two sides. The negative-sum
case above catches it. The survivors are listed below.

=======  =========  ==============================================  ==============================================
Mutant   Level      Change                                          Outcome
=======  =========  ==============================================  ==============================================
2        top        ``rtl/xtc_config_engine.sv`` line 107, hold     proved to change no output of the engine, so
                    input of ``op_partition`` inverted, so the      no test can catch it
                    register toggles in every cycle without
                    ``start``
24       partition  ``rtl/xtc_quad_correct.sv`` line 31,            changes no output after any reset that the
                    ``read_valid`` of channel 0 never reset         specification allows, so no test can catch it
=======  =========  ==============================================  ==============================================

Mutant 2 is silent for the following reason. ``op_partition`` is loaded at
every ``start`` and read only in the dispatch cycle (``cfg_req`` and the CTRL
write through ``op_control``) and in the fetch cycle (``response_rdata``), one
and three cycles after the load. The two toggles in between cancel, and the
register holds a toggled value only in cycles that read nothing. ``start``
needs the access sequence idle, so no new load falls between the load and the
fetch. A vector reset in between clears dispatch, access and fetch, so no fetch
follows it without a new load.

The mutated engine was proved equal to the original at every output of
``xtc_config_engine``, with every input of the engine free in every cycle.
This covers all that the ports of the top can do, including resets in any phase
of a transfer, back-to-back transfers, CTRL writes, ERROR responses and the
test mode. ``tools/engine_mutant_proof.py`` makes two proofs. Yosys reads both
versions into one miter, and ABC's PDR proves from a start of zeros that no
output ever differs (an unbounded proof). The equivalence tool then proves each
version's RTL equal to the other's synthesized netlist from one cycle of
``rst_vec_n`` low. A control variant that skips the toggle in the access cycle
fails both proofs, and the equivalence tool shows the difference on
``response_rdata``. The sign-off command's own proof
works on the whole top and did not decide within its time limit, so it still
counts mutant 2 as a survivor.

Mutant 24 is silent for the following reason. ``read_valid`` of
``xtc_quad_correct`` loads the valid bit of the table-address register and
drives only ``data_valid``, which resets asynchronously. The table-address
valid clears at the first rising edge of ``clk_vec`` that samples ``rst_vec_n``
low (section 6.1). Without its reset, ``read_valid`` can therefore be 1 only
until the second edge in reset, and ``data_valid`` is held at 0 until the
release. A vector reset is asserted and released on rising edges and lasts at
least four periods (section 6.3), so four edges sample it low, and
``read_valid`` is 0 from the second of them on. The first edge after the
release loads ``data_valid`` with 0 in both versions, and from then on both
carry the same values. The mutant would show only after a reset that fewer
than two edges sample, which the specification does not allow. The reset runs
assert ``rst_vec_n`` in traffic on channels 0 to 7, so also while
``read_valid`` is 1, and they pass on the mutated RTL. The sign-off command's
proof takes ``rst_vec_n`` as a free input, under which the mutant does change
the outputs, so it counts mutant 24 as a survivor.

12.2 Partition
==============

The partition at its reshaped outline was routed and given the whole sign-off
run (run r17, commit bbe2c26). Its ECO stage had nothing to repair. The results
are listed below.

==================================  ========================  ===================
Figure                              Result                    Target
==================================  ========================  ===================
die                                 1,018.44 x 288.32 um,     at most 300,000 um2
                                    293,637 um2
cells after routing                 11,562
utilization                         53.8%                     53.5% to 54.5%
clock tree                          127 buffers
insertion delay                     1.67 ns at ss (mean)      at most 6.0 ns
skew                                0.100 ns                  at most 0.5 ns
hold buffers                        9 cells, 0.03% of area    under 8%
func, ss                            setup +0.708 ns,
                                    hold +0.336 ns
func, ff                            setup +3.289 ns,
                                    hold +0.156 ns
shift, ss                           setup +19.71 ns,
                                    hold +0.336 ns
shift, ff                           setup +22.89 ns,
                                    hold +0.093 ns
static IR drop                      0.008%                    at most 1.5%
router violations, DRC, LVS         none
sign-off                            SIGNOFF PASS
==================================  ========================  ===================

The slack of paths from ``tab_rdata`` rests on a budget derived from the SRAMs'
typical view and is an estimate.

12.3 Top
========

The top was routed and assembled around the partition of run r17, and the
sign-off command ran whole on it after the partition. Paths through the SRAMs
use their typical view, and their slacks and the power are estimates. The
results are listed below.

==================================  ====================================================
Figure                              Result
==================================  ====================================================
die                                 2,281.6 x 1,942.08 um, 4,431,050 um2 (at most
                                    4,480,000 um2)
setup slack, func, ss / ff          +0.382 / +2.566 ns (sign-off)
hold slack, func, ss / ff           +0.472 / +0.146 ns (sign-off)
hold slack, shift, ff               +0.144 ns (sign-off)
flat timing of both levels          setup +0.461 ns, hold +0.144 ns (worst mode and
                                    corner, sign-off parasitics, run r24)
tap arrivals at ss                  0.023 ns apart (run r24)
insertion, skew across the block    4.239 ns, 0.424 ns (run r24)
hold buffers                        1.59% of the top's cell area
plain channels                      12.0 um at most (die edge)
static IR drop                      0.033%
power, workload                     91.8 mW, of which 79.7 mW in the SRAMs
global route overflow, DRC, LVS     none
sign-off                            SIGNOFF PASS
==================================  ====================================================

12.4 ECO 1 (release 1.1)
========================

The pair rule of section 2.7 was made as a functional ECO of the routed
release 1.0 partition (run r21, repeated in the release run r22). The fan-in
cones of the changed registers (slot 2v+1's time in each channel's reorder
stage, 40 flops) were taken from the synthesis of the patched RTL and copied
into the routed database by register name. The gates left dead were
removed, and the new cells were placed in free sites with every other cell
locked. Only the nets whose pins changed were routed again. No flop was
added, so the clock tree and the scan chains are those of release 1.0. The
top keeps its release 1.0 layout and takes the patched partition's views and
GDS. The results are listed below.

==================================  ====================================================
Figure                              Result
==================================  ====================================================
cells added / removed / resized     206 / 148 / 0 (at most 400 added)
cells moved                         0
nets routed again                   318, router violations 0, antennas 0
repair after extraction             none needed
partition setup, func, ss / ff      +0.708 / +3.289 ns (release 1.0 the same)
partition hold, func ff / shift ff  +0.156 / +0.093 ns (release 1.0 the same)
top setup / hold                    +0.382 / +0.144 ns (release 1.0 the same)
flat timing of both levels          setup +0.460 ns, hold +0.144 ns (worst mode and
                                    corner, sign-off parasitics, run r24)
partition die and utilization       293,637 um2, 53.9% (release 1.0: 53.8%)
equivalence                         routed netlist proved equal to the patched RTL;
                                    release 1.0's netlist refused
sign-off                            SIGNOFF PASS at the partition (run r22) and at the
                                    top (run r23), whose sign-off reads release 1.0's
                                    DEF with the GDS that merges the patched partition
==================================  ====================================================

12.5 Release 2.0
================

Release 2.0 is release 1.1's RTL, synthesized afresh at both levels, in the
outline of section 8.3. Its layouts were closed in runs r29 and r31 and
rebuilt from a clean checkout in the release run r32. The results of the
release run are listed below. Paths through the SRAMs are estimates.

==================================  ====================================================
Figure                              Result
==================================  ====================================================
die, top                            2,141.76 x 1,860.48 um, 3,984,702 um2 (10.07% under
                                    release 1.0), ratio 1.151
die, partition                      965.54 x 304.64 um, 294,142 um2, utilization 54.2%
cells, partition / top              12,029 / 27,288
partition setup / hold              +0.734 / +0.115 ns (worst of modes and corners)
top setup / hold                    +0.343 / +0.092 ns (worst of modes and corners)
flat timing of both levels          setup +0.259 ns, hold +0.092 ns, on the sign-off
                                    parasitics of both levels
plain channel                       15.2 um at most, ``u_quad1``'s east side
clock, top                          insertion 4.099 ns, skew 0.458 ns within the top's
                                    own tree and across the block, taps 0.006 ns apart
static IR drop, partition / top     0.007% / 0.033%
power, workload                     91.5 mW (estimate)
equivalence                         both routed netlists proved equal to release 1.1's
                                    RTL by sign-off
==================================  ====================================================

Every target of section 10 is met. The first release run of release 2.0
(r30, commit a923499) missed two: the north pins at 0.46 um left 34.5 um
without cells beside ``u_quad0``'s east side in the north spine gap (limit
30 um), and the skew within the top's own tree was 0.502 ns (limit 0.5 ns).
Run r31 set the north pins at 0.69 um, the clock-gate reach at 120 um and
the top tree's skew bound at 0.40 ns, and added repairs of the routed top
after the ECO: shift-mode hold, the slew of the held ``test_mode`` net,
port buffers and antenna diodes at the pins that OpenROAD's check names.

The flow and sign-off agree within 10 ps on every routed figure of the top
but the shift-mode setup slack at ss (+78 ps) and ff (-14 ps), which start
from different reference registers of the port budgets, because the flow's
report reads the constraints before the parasitics. At the partition, the
layout tool's extraction reads 11% more capacitance than sign-off's, which
puts the flow's setup slack at ss 0.24 ns under sign-off's (run r30).

12.6 Release 2.1
================

Release 2.1 is release 2.0 with the spare cells of section 8.4. Its first
pool (runs r33 and r34, released at commit 0b40fb8 in run r36) could not
carry ECO 2 in metal alone (run r35), and the revised pool of run r37
replaced it. The figures below are those of the revised release's sign-off
runs (run r37), which the release run r39 repeated from the release commit
of release 2.2 with the same layouts, byte for byte. Paths through the SRAMs
are estimates.

==================================  ====================================================
Figure                              Result
==================================  ====================================================
spare cells, partition / top        424 in 4 stage and 4 grid groups, 2,122 um2, every
                                    register within 180 um of each type / 672 in 16
                                    groups, 3,547 um2, every register within 160 um
partition utilization               54.24%
partition setup / hold              +0.418 / +0.136 ns (worst of modes and corners)
top setup / hold                    +0.297 / +0.089 ns (worst of modes and corners)
power, workload                     91.1 mW (estimate)
==================================  ====================================================

Ports, pin shapes, pin order and outline of both levels are release 2.0's,
as sign-off's frozen check shows. The flow extracts the partition with
OpenROAD and reads the parasitics before the constraints, so the gaps of
section 12.5 between the flow and sign-off are closed (run r34).

12.7 Release 2.2, ECO 2
=======================

ECO 2 (section 2.7) is made in metal alone on release 2.1's routed
partition (run r38). It maps onto 273 spares of the four stage groups, the
farthest 49.4 um from the pins that it joins, on top of 101 old nets, and
the netlist with its edits is proved equal to the patched RTL. The changed
nets are routed with every other net's wire held: one old data net with
wire on met4 is cut back from its register's pin instead of laid anew, the
free tracks of met4 near the changed nets are blocked for the route, and
one spare whose inputs the held wires shut in is avoided. The layer
comparison with release 2.1's GDS finds mcon, met1, via, met2, via2 and
met3 changed, and li1, met4, via3 and every base layer unchanged. No cell
is added, removed, moved or resized, and the top's layout is release
2.1's, byte for byte, timed with the patched partition's views. The figures
are those of the sign-off runs of run r38, which the release run r39
repeated from the release commit (2f23588) with the same layouts, byte for
byte. The flow's routed slacks of releases 2.1 and 2.2 lie within 1 ps of
sign-off's at ss, tt and ff at both levels (run r39).

==================================  ====================================================
Figure                              Result
==================================  ====================================================
partition setup / hold              +0.417 / +0.135 ns (worst of modes and corners)
top setup / hold                    +0.297 / +0.089 ns (worst of modes and corners)
masks changed                       mcon, met1, via, met2, via2, met3
power, workload                     91.1 mW (estimate)
==================================  ====================================================

12.8 Checks not yet run
=======================

The scan shift simulation runs on the netlists in the shift mode, but no
capture pattern set has been generated, so the stuck-at coverage of the scan
test is not known. The testbench runs on the netlists only inside the sign-off
command's gate simulation.

--------------
13 Release 3.0
--------------

Release 3.0 is the 100 MHz grade of release 2.2's function. The tester
card of the next generation runs its vector clock at 10.0 ns, and both
levels are synthesized and laid out afresh for it. Releases 1.0 to 2.2
stay as they are, and release 2.2 remains the 80 MHz grade.

13.1 Function
=============

One fine step is 1/1024 of the vector period, 9.77 ps at 10.0 ns. The
verniers still need 146.5 ps between the two edges of one channel in one
output period, which is 15 steps. Slot 2v+1 therefore leaves at
max(t_E, t_C + 15). t_C is at most 765, so the moved edge is at most 780
and stays in its period. Every other rule of section 2 is release 2.2's,
and the gap of each release is listed below.

=========================  ============  ==================  ==============
Release                    Gap (steps)   Gap (ps)            Period (ns)
=========================  ============  ==================  ==============
1.1, 2.0 and 2.1           8             97.7                12.5
2.2                        12            146.5               12.5
3.0                        15            146.5               10.0
=========================  ============  ==================  ==============

No stage is added, because the per-pin deskew calibrates a constant offset
in cycles, so the latency stays 8 or 9 cycles (section 3). The testbench,
model and vectors are release 2.2's. The bench runs with ``+pair_gap=15``
on vectors written for that gap, at the 10.0 ns period.

13.2 Paths at 10.0 ns
=====================

Release 2.2's sign-off at ss shows which paths lose the 2.5 ns first. The
slacks at 12.5 ns of the worst path of each kind are listed below, with
what release 3.0 does about each.

====================================  ===========  ==========================================
Path (release 2.2)                    At 12.5 ns   Release 3.0
====================================  ===========  ==========================================
partition, ``agg_coarse`` into the    +0.478       one adder level moves after the n+3
table-address register (n+3)                       register (section 13.5)
top, crossbar register through the    +0.316       the same path, seen from the top
partition into n+3
partition, ``cfg_addr`` into          +0.417       address registered in the partition and
``cfg_rdata``                                      the read words merged by an AND-OR tree
top, ``op_channel`` into the held     +0.458       one-hot read selects and a registered
read data                                          crossbar read-back
top, ``rst_vec_n`` recovery into the  +1.98        no delay cell on the reset, which the
crossbar's select registers                        flow's tree builds from buffers
partition, ``vic_coarse`` into the    +0.660       edges sorted ahead of the add
window sums (n+2)
====================================  ===========  ==========================================

The partition's path into n+3 is listed below at ss, as release 2.2's
sign-off timed it and as planned at 10.0 ns. The compare ran as a ripple
chain and the sum took four full-adder levels.

=======================================  ============  ================
Step                                     Release 2.2   Plan at 10.0 ns
                                         (ns)          (ns)
=======================================  ============  ================
``agg_coarse`` budget and input buffer   1.54          1.65
window compare                           2.20          1.2
one-hot weight select                    2.12          1.4
negation and offset                      0.77          0.4
carry-save adder levels                  4.45 (four)   3.3 (three)
setup                                    0.41          0.4
total from the clock edge                11.49         8.35
=======================================  ============  ================

Against 9.65 ns after the setup uncertainty, less about 0.45 ns of OCV,
the plan leaves 0.85 ns with three adder levels ahead of the register and
misses by 0.25 ns with four. Synthesized for 10.0 ns and placed, the
partition with four levels missed by 0.67 to 0.94 ns and with three met
(run r40). The path from the n+3 register through the last adder level,
the add and the saturation to ``tab_addr`` then takes about 4.6 ns, inside
the partition's 5.65 ns of section 13.3.

Synthesis builds for the clock that its worst path allows. The RTL passes
``scan_in`` straight to ``scan_out``, and that feed-through, with its 6.0 ns
in and 7.25 ns out, missed 10.0 ns by 3.86 ns, so the whole clock was
relaxed and the compare came out as a ripple chain. The layout replaces the
feed-through by the chains, so ``flow/r3/synth.sdc`` cuts it at synthesis
alone, and sign-off never reads it.

13.3 Port budgets at 10.0 ns
============================

The top's port budgets of section 10.1 are kept in nanoseconds, as the
limits give them: 5.0 ns in on ``seq_*``, 6.25 ns out on ``vnr_*`` and
9.0 ns on AHB-Lite. Every partition boundary path has 10.0 - 0.35 =
9.65 ns, and the budgets below are the top's share of it, from the top's
measured use in release 2.2 at ss and, for ``agg_*`` and the scan outputs,
in release 3.0's first tops.

============================  ==============  ==========  ==============================================
Ports                         Budget (ns)     Part. (ns)  Top's use in release 2.2
============================  ==============  ==========  ==============================================
``vic_*``                     in 3.0, min     6.65        2.92 from the input register to the slice pins
                              0.2
``agg_*``                     in 1.35, min    8.3         0.83 clock-to-output and 0.55 of wire in the
                              0.2                         band, leaves of the band's clock up to 0.34 ns
                                                          late (runs r43 and r44)
``tab_ren``, ``tab_addr``     out 4.0, min    5.65        2.96 from the pin to the SRAM's address pin,
                              0.0                         with the SRAM's clock 0.5 ns ahead of the mean
``tab_rdata`` (func)          in 7.25, min    2.4         falling edge at 5.0 ns, read and return wire
                              5.0                         of section 11.3 (estimate)
``tab_rdata`` (shift)         in 25.0, min    24.65       as in release 2.2
                              0.2
``cfg_*`` inputs              in 4.0, min     5.65        as in release 2.2
                              0.2
``cfg_rdata``                 out 7.5, min    2.15        the wire back and the engine's AND-OR tree
                              0.0
``out_*``                     out 6.0, min    3.65        3.2 of wire to the output register
                              0.0
``rst_vec_n``                 in 6.0, min     3.65        2.5 outside the top and 3.5 over the die
                              0.2
``scan_*`` (func)             in 6.0 and out  3.65, 1.9   1.8 ns of wire from the east partitions to the
                              7.75, min 0.2               west strip, 0.45 ns of clock after the top's
                                                          mean (run r43)
============================  ==============  ==========  ==============================================

The crossing bound of section 5.2 becomes 10.0 ns. The held read data are
the only vector-domain source of ``ahb_hrdata``, whose 9.0 ns port budget
would leave 1.0 ns of that bound inside the die. Those paths keep release
2.2's 12.5 ns, which holds the wire from the register to the port to
3.5 ns. The bound is the longest that the limits allow.

13.4 Resets, crossing and SRAM read
===================================

The vector side of section 5.1 takes one more cycle in release 3.0, as
listed below. The SRAM delivers its read data after the falling edge of the
access cycle, and a register beside each SRAM takes them at S+4, so that
the wire across the die to the held response has a whole cycle.

==========  ====================================================================
Edge        Vector side (release 3.0)
==========  ====================================================================
S+1         held fields taken into the engine's operation register
S+2         as in release 2.2, and the one-hot read selects loaded
S+3         partition register written or read, SRAM write stored or SRAM
            read launched
S+4         each SRAM's port-0 read data taken into its register
S+5         held read data loaded and ``ack`` raised
==========  ====================================================================

The reset lengths of section 6.3 follow from the 10.0 ns crossing bound and
these edges. For ``rst_vec_n`` the request is low at the vector
synchronizer 40.0 ns after the assertion, so L + 10.0 must be at least
50.0 ns, and 4 ``clk_vec`` periods (40 ns) suffice. For ``rst_fab_n``,
``ack`` rises at S+5, 70.0 ns after the assertion in the worst case, and is
low at the fabric synchronizer after 90.0 ns, so L + 20.0 must be at least
100.0 ns, and 4 ``clk_fab`` periods (80 ns) suffice. The testbench applies
4 ``clk_vec`` and 5 ``clk_fab`` periods, which meet both.

The read data come after the falling edge at 5.0 ns. With the
``tab_rdata`` budget of 7.25 ns the partition keeps 2.4 ns for its input
wire, the zeroing multiplexer and the setup, and the top keeps 2.25 ns after
the edge for the read and the return wire, as in release 2.2. The figures
rest on the macros' typical view under its 10% derate and are estimates.
Section 14 times the read again with the measured bound.

13.5 Pipeline and changed modules
=================================

The registers of section 3 stay at their edges. Only the split of the
aggressor sum between n+2 to n+3 and n+3 to n+4 moves, as shown below.

=====  ==========  ================================================================
Edge   Level       Register and the work of the cycle before it (release 3.0)
=====  ==========  ================================================================
n+2    partition   victim fields and the seven window sums, from the edges sorted
                   first and the victim's coarse time added last
n+3    partition   table-address register: three rows of the sum (7, 8 and 7
                   bits) and three +1 bits after three of the four adder levels,
                   and the victim fields
n+4    top         SRAM input latch. The fourth adder level, the add and the
                   saturation run in the cycle before.
=====  ==========  ================================================================

The modules that change, and why, are listed below. Every change is in
``eco/r3.patch``, applied after ``eco/eco2.patch``.

================================  ==================================================
Module                            Change
================================  ==================================================
``xtc_pkg``                       shape of the adder tree and its split,
                                  ``SUM_SPLIT`` = 3
``xtc_quad_sum_tree``             levels from ``FIRST`` to ``LAST``, so one tree
                                  serves either side of the register
``xtc_quad_channel``              three levels before n+3
``xtc_quad_address``              the rows and +1 bits at n+3, the fourth level
                                  beside the add
``xtc_quad_window``               edges sorted before the victim's time is added,
                                  which leaves one add on the path from
                                  ``vic_coarse``
``xtc_quad_config``               read words merged by an AND-OR tree on a decoded
                                  item, in place of a chain of compares
``xtc_quad``                      ``cfg_addr`` taken into a register, which the item
                                  decode reads
``xtc_quad_reorder``              ``PAIR_GAP`` 15
``xtc_config_engine``             read source decoded into one-hot selects a cycle
                                  after the operation register loads, a settle
                                  cycle, and each SRAM's read data registered
``xtc_crossbar_select``           read-back of a select word through registered
                                  channel and slot into a read-data register
================================  ==================================================

The engine drives ``cfg_addr``, the crossbar's channel and slot and the
SRAM address from the operation register, which loads at S+1 and holds to
the acknowledge. The partition's request comes at S+2, so the partition's
address register holds the address from S+2 on, for the read or write at
S+3. The crossbar's read-back passes two registers, and the held response
takes it at S+5 with the SRAMs' registered read data (section 13.4).

13.6 Partition outline
======================

The growth factor of section 11.2, measured on release 3.0's routed
partition with its spare pool (run r43), is 1.270: all cells 1.230 times
the synthesized area, and taps 1.69% of the rows. The synthesized area is
122,835 um2 (run r44), so the core needs 288,882 um2. At 54 row pairs, as
release 2.0, its length would be 983.4 um, past the 964.32 um that the
top's core margin allows, and 55 row pairs with the core margin of 5.44 um
would make the die 310.08 um high and the top's die 10.88 um higher,
4,008,000 um2, over the goal of 3,988,000 um2. The core therefore takes 55
row pairs (299.20 um) with a margin of one row (2.72 um) above and below,
so the die keeps release 2.0's height of 304.64 um, and the longest length,
964.16 um on the site grid, 1.4 um short of what the factor asks. The die
is 975.20 x 304.64 um, and the plain channel at the die edge is 5.7 um.
The top keeps release 2.0's die of 2,141.76 x 1,860.48 um.

13.7 Spare cells
================

Release 3.0 keeps the groups, placement and reach rule of section 8.4 at
both levels, and the top's pool is release 2.1's. The partition's
counts are set from the rates that ECO 1 and ECO 2 measured, and not from
the cell list of a known change. Both ECOs rewrote only the next-state
function of the 10 slot 2v+1 time registers of each channel's reorder stage.
Every cell of both changes lies in the fan-in cones of those registers (206
cells in run r21 and 273 spares in run r38). The rates and cones were
counted on syntheses of releases 1.0, 1.1, 2.2 and 3.0 onto the pool's cell
types (run r43). Rebuilt whole on the pool's
cell types, ECO 1's change is 7.50 gates per changed register. ECO 2, mapped
onto spares in run r38, took 6.83 gates per register, which is 0.886 of its
cone on the pool's types, because 101 old nets were reused. Release 3.0's
cone of the same registers on the pool's types holds 79 to 83 gates per
channel. ECO 2's reuse rate for each type then gives 71 to 73 spares for a
change of the same class. Each stage group holds the need of the worst
channel for each type, plus one NAND2 and one OAI21, because these two types
make up 57% to 59% of both changes, and NAND2 ran short first in run r35.
Neither ECO used a grid spare, so a grid group holds one cell of each type
for the reach of 180 um, which gives four groups above the band of 100 um.
With the second tie cell of each grid group, which the rule below needs,
the pool is 420 cells and 2,132 um2.

The counts are derived in the table below, with the cone gates and expected
spares of the channel that needs the most of each type.

===========  =====  ==================  ===========  ===========  ==============
Type         Reuse  Largest need        Stage group  Grid group   Partition
                    (cone / spares)     (4)          (4)          (8 groups)
===========  =====  ==================  ===========  ===========  ==============
NAND2        0.921  27 / 24.9           26           1            108
OAI21        1.000  21 / 21.0           22           1            92
NOR2         0.837  13 / 10.9           11           1            48
AOI21        0.900  10 / 9.0            9            1            40
inverter     0.681  16 / 10.9           11           1            48
XOR2         1.000  2 / 2.0             2            1            12
XNOR2        1.000  1 / 1.0             1            1            8
MUX2         n/a    0                   1            1            8
buffer       n/a    0                   1            1            8
flip-flop    n/a    0                   1            1            8
tie cell     n/a    n/a                 8            2            40
===========  =====  ==================  ===========  ===========  ==============

Release 2.1 tied every input of a spare to one tie net, and its router
joined the two inputs of a NAND2 or NOR2, which lie on one met1 track, with
a single strap while it laid other nets on the tracks around them. A change
in metal gives such inputs different nets, and each then needs a way out of
its own. In ECO 2 (run r38) input A of ``spare_04_nand2_1_14`` had none:
held wires took its met2 track, the middle met2 track of the cell and the
met1 tracks above and below it, and the only way left along its own track
crossed the access point of input B. That spare was left out of the
mapping. Release 3.0 therefore ties the inputs along each row of spares
alternately to the low and high outputs of the tie cells, in order of
position, after the clock tree's legalization, and never ties two inputs of
one spare to one net. The third input of an AOI21, OAI21 or MUX2 takes the
next tie cell of its group, so each grid group holds a second tie cell
after its fifth gate. Tie nets keep to met1 to met3, because a tie net on
met4 cannot be laid anew in metal below it and takes its spares out of the
pool. With the rule the partition holds 420 spares in 8 groups (2,132 um2),
no two inputs of one spare share a net, and ECO 2's access trial, run on
release 3.0's routed partition with every other wire held, reaches the
pins of every spare (run r44). On release 2.1's partition the same trial
shuts in three.

13.8 Results
============

Both levels of release 3.0 gave SIGNOFF PASS in run r44, and again in the
release run r45 from a clean checkout of commit b149515, whose layouts came
out byte for byte the same. The figures below are those of the sign-off
runs and of the project's own checks. Paths through the SRAMs and the power rest on the
macros' typical view and are estimates.

==================================  ====================================================
Figure                              Result
==================================  ====================================================
``clk_vec``                         10.0 ns (100 MHz), ``clk_fab`` 20 ns
throughput, latency                 16 edges a cycle, 9 cycles at most
partition setup / hold              +0.298 / +0.133 ns (worst of modes and corners)
top setup / hold (estimate)         +0.281 / +0.111 ns (worst of modes and corners)
flat timing, ss and ff (estimate)   setup +0.282 ns, hold +0.111 ns
partition utilization               54.4%, 975.20 x 304.64 um
top die                             2,141.76 x 1,860.48 um (3,984,702 um2), ratio 1.151
spare cells, partition / top        420 in 8 groups, every register within 180 um of
                                    each type / 672 in 16 groups, within 160 um
insertion delay, skew               4.056 ns, 0.432 ns in the top and across the block
tap arrivals                        within 0.059 ns
hold buffers, partition / top       0.01% / 2.00% of cell area
power, workload (estimate)          107.1 mW (release 2.2 at 80 MHz: 91.1 mW)
==================================  ====================================================

The flow's routed slacks lie within 2 ps of sign-off's for hold in every
mode and corner and for setup in the shift mode. In the func mode they read
up to 91 ps worse at the partition and 149 ps worse at the top, because
the flow also times the partition's scan outputs, which sign-off leaves to
the scan check, and because the flow's reference for the top's port budgets
is a spare flip-flop, which sign-off leaves out of the mean clock arrival.
The worst path that both time, the aggressor path, lies within 2 ps. The
routed top is proved equal to the RTL by the equivalence checker with the
SRAMs and partitions compared at their pins, and the partition's placed
netlist with its scan chains, as in every release.

--------------------------------------
14 SRAM timing at the sign-off corners
--------------------------------------

The kit characterises ``sky130_sram_1kbyte_1rw1r_8x1024_8`` at tt, 1.80 V,
25 C only. Up to release 3.0 that view stood in at ss (1.60 V, 100 C) and
ff (1.95 V, -40 C) under a derate of 1.10 late and 0.90 early (section 4).
This section measures the macro at its transistors, bounds its timing at
both sign-off corners, times every release again with the bound, and fixes
the release that fails.

14.1 Finding
============

A derate of 10% does not cover the corners. The kit's own cells move far
more, as the ratios of their ``cell_rise`` tables to the typical ones show
(``buf_2``, ``nand2_1`` and ``dfxtp_1``, smallest input slew, first four
load points, compared at equal table position and at equal load). The
kit's sibling macro ``sram_1rw1r_32_256_8_sky130`` is characterised at
several conditions, and its figures are listed beside them.

======================================================  ==============================
Figure                                                  Value
======================================================  ==============================
cell ratio, ss_100C_1v60 to tt                          1.60 to 2.155
cell ratio, ff_n40C_1v95 to tt                          0.615 to 0.83
sibling clock-to-``dout``, tt 1.80 V 25 C               0.449 ns
sibling clock-to-``dout``, ss 1.80 V 25 C               0.494 ns
sibling clock-to-``dout``, tt 1.70 V 25 C               0.476 ns
sibling clock-to-``dout``, tt 1.80 V 100 C              5.919 ns
8 x 1024 view, clock-to-``dout`` after the falling      0.363 to 0.508 ns
edge
8 x 1024 view, setup and hold of every input            0.103 ns, -0.056 ns
8 x 1024 gate-level model, read data after the falling  3 ns
edge
======================================================  ==============================

A hold of -0.056 ns cannot be scaled into a bound, since the macro clocks
each input flip-flop through a clock driver of its own.

14.2 Measurement
================

The macro was simulated in ngspice from the kit's SPICE netlist and device
models at tt 1.80 V 25 C, tt 1.80 V 100 C, ss 1.60 V 100 C and ff 1.95 V
-40 C. The decks, the scripts that write and read them, and the wire loads
taken from the drawn layout are in ``sram/``, and ``sram/README.rst``
describes them.

The whole-macro decks write a word and read it back on both ports, with
and without the wire loads. They gave no result. Reading the netlist alone
takes about 55 minutes a deck, once the bitcells share one model card for
each latch device, and the last set ended before its first time step when
the runs were stopped. The access time, the hold of the old data
and the setup of the whole macro are therefore not measured, and these
decks are listed as not run in ``sram/measurements.csv``.

The input deck holds the port-0 input side alone: the control logic that
drives ``clk_buf0``, every flip-flop array on that net and the net's drawn
wire load of 63.9 fF. An address bit toggles once a cycle, each time at
another offset from the rising edge at the pin, in steps of 25 ps. Each
corner ran in under three minutes (``make sram-input-flops``). Its results
are listed below.

=============  ============  ============  ============  ============
Corner         Clock rise    Clock fall    Setup at the  Hold at the
               to clk_buf0   to clk_buf0   pin           pin
=============  ============  ============  ============  ============
tt 1.80 V 25   0.310 ns      0.247 ns      -0.200 ns     0.275 ns
tt 1.80 V 100  0.319 ns      0.247 ns      -0.250 ns     0.275 ns
ss 1.60 V 100  0.582 ns      0.438 ns      -0.450 ns     0.525 ns
ff 1.95 V -40  0.195 ns      0.159 ns      -0.150 ns     0.175 ns
=============  ============  ============  ============  ============

The input flip-flops take their clock through the macro's clock driver, so
the window in which an input must be stable lies after the pin's edge. The
view's hold of -0.056 ns is short of the measured hold by 0.23 ns at ff and
by 0.58 ns at ss.

Every event of a port follows ``clk_buf``. The sense amplifiers drive
``dout`` without an output latch. Their enable is an AND of the inverted
``clk_buf`` and the replica delay, so it falls after the next rising edge,
and the bit lines, being precharged, then reach ``dout``. The old word is
therefore held only until shortly after the next rising edge, which the
view does not model, and ``dout`` cannot change before ``clk_buf`` has
followed either clock edge.

14.3 Bound
==========

The bound takes, for each quantity, the more pessimistic of what was
measured and the view under the kit's cell ratio. t_view is the view's
clock-to-``dout`` at 6.89 fF, 0.392 ns, r_ss the largest cell ratio at ss
and r_ff the smallest at ff. The hold margin m_h is 0.05 ns. The quantities
are listed below.

=========================  ============================================  ============  ============
Quantity                   Bound                                         ss_100C_1v60  ff_n40C_1v95
=========================  ============================================  ============  ============
``dout`` after the         late: the view times r_ss; early: the view     x 2.155       x 0.406
falling edge               times the smaller of r_ff and the clock
                           fall to ``clk_buf`` over t_view
``dout`` after the next    the clock rise to ``clk_buf``, a new arc      0.581 ns      0.195 ns
rising edge (old word
lost)
setup of every input       the larger of 0.103 r_ss and the measured     0.222 ns      0.103 ns
                           setup at the pin; at ff the view's
hold of every input        max(-0.056, 0) + the clock rise to            0.632 ns      0.245 ns
                           ``clk_buf`` + m_h, and at least the
                           measured hold at the pin + m_h
pulse width and period     the view's, times r_ss at ss                  x 2.155       x 1
=========================  ============================================  ============  ============

With a measured access, the late delays would take the larger of r_ss and
the measured access with its wire loads, plus a wire margin of 20%, over
t_view, as ``sram/bound.toml`` provides (``read.source = "measured"``).
Until then the access at ss rests on the cell ratio alone, which is the
one figure of the bound that no measurement supports. The ss view is used
for late delays and the ff view for early ones, since one Liberty table
serves both. Sign-off keeps the constraints' derate of 1.10 late and 0.90
early on the bounded views, as on the cells.

``scripts/sram_views.py`` writes both views from the kit's view, the kit's
cell libraries, ``sram/measurements.csv``, ``sram/input_flops.csv`` and
``sram/bound.toml`` (``make sram-views``) into the build folder, with a
copy of the kit's view for tt. All three hold ``addr0``, ``addr1`` and
``wmask0`` to 0.5 ns in place of the kit's 0.04 ns, the last point of its
tables, so that sign-off holds these pins to the limit that the flow
repairs to. An SDC cannot carry that limit, because the timer takes
``set_max_transition`` only on clocks, ports and the whole design. Every
top's sign-off configuration names the three views. No released flow reads
them, so every released layout stays as it was, which the checksum
comparisons of releases 1.1, 2.0, 2.2 and 3.0 show. The flat timing of the
own checks and the hand-off read them too.

14.4 Releases timed again
=========================

Every release was timed again by its sign-off configuration with the
bounded views. ``make sram-retime`` also times each release flat in the
functional mode, with the kit's view under its derate as the releases were
signed off and with the bounded views, and writes the worst SRAM read,
read-hold, input setup and input hold slacks of each at ss and ff. The
table of the release run is in ``runs/r48_release_3_2.rst``.

Release 3.0 misses hold at ff by 0.051 ns under the bound, from the
configuration engine's ``table_select[4]`` to ``u_table4.u_sram/web0``, in
both modes. Its sign-off and flat timing list the miss in
``signoff/pending``. Release 2.0
misses setup at ss by 0.095 ns, from ``u_table6.u_sram/dout0[3]`` to the
engine's held read data ``response_rdata[3]``, and is listed there too.
Releases 1.0, 1.1, 2.1 and 2.2 pass, release 2.2 with +0.008 ns of setup
at ss. Release 2.0 is not fixed, since release 2.2 has replaced it as the
80 MHz grade.

14.5 Release 3.2
================

Release 3.2 is release 3.0 with a delay cell at each SRAM input that the
bound leaves short of hold, an ECO of the routed top
(``flow/r32/r32.mk``, ``flow/sram_hold/sram_hold.tcl``). Every SRAM input
whose hold slack at ff lies below a margin of 0.10 ns gets a
``dlygate4sd3_1`` right at the pin, on a net of its own, so that no other
load of the driver is slowed. The margin covers the difference between the
flow's extraction and sign-off's. The clock tree, the RTL, the partition,
the latency and the function are release 3.0's, every other cell keeps its
place and only the changed nets are routed again.

The options were tried on the routed tops with the flow's extraction, as
listed below (slacks in ns, with the bounded views unless stated).

===========================================  ==========  ==========  ==========  ==========
Option                                       Read, ss    Read hold,  Input       Input
                                                         ff          setup, ss   hold, ff
===========================================  ==========  ==========  ==========  ==========
3.0 as released                              +0.839      +0.115      +1.049      -0.056
3.0, delay cells at six inputs (release      +0.889      +0.160      +1.085      +0.147
3.2)
3.0, SRAM clock two levels up (release 3.1)  +1.478      +0.052      +0.646      +0.194
3.0, three levels up, earlier trial views    +1.820      n/a         +0.257      +0.539
2.2 as released                              +0.010      +0.237      +3.721      +0.064
===========================================  ==========  ==========  ==========  ==========

Six inputs of three SRAMs fell below the margin, the worst at
``u_table4.u_sram/addr0[2]`` with -0.056 ns, and each came to at least
+0.37 ns with one cell. Their setup at ss keeps at least 1.58 ns. Six cells
were added and twelve nets routed again, with no router violation.

Release 3.1 (commit a3586b4) instead fed each SRAM clock pin from two
levels higher up the top's tree. That met hold, but it clocked the SRAMs
up to 1.29 ns before the top's registers at ss, so the top's skew over
every clock sink is 1.287 ns against the 0.5 ns target. Release 3.2
replaces it. Release 3.1's scripts (``flow/r31/``, ``flow/sram_clock/``)
and configuration stay in the tree outside the build and CI, and run at
commit 4697674.

14.6 Review findings of release 3.0
===================================

Rows 47 to 52 of the design review list the findings. Release 3.2 lays out
nothing anew, so the flow's port reference (row 48), the placement of the
crossbar registers (row 49) and the spare flops resized before the tree
(row 50) stay open for the next flow. Release 3.2's layout target writes its
picture as one of its outputs (row 51). The trials that differed by folder
(row 52) ran with different inputs, and release 3.0 rebuilt in two folders
of different path length came out byte for byte the same.
