===============================
Manizales-XTC Integration Notes
===============================

-------
1 Block
-------

Manizales-XTC (``xtc_top``) is the edge crosstalk compensator of the
16-channel tester pin ASIC. It is built in sky130A with the sky130hd cells and
runs on a 100 MHz vector clock in release 3.2 and an 80 MHz one in release
2.2. It contains four instances of the hardened partition ``xtc_quad``
(``u_quad0`` to ``u_quad3``) and eight ``sky130_sram_1kbyte_1rw1r_8x1024_8``
macros. The chip places ``xtc_top`` as one hard block. The partition is
already placed inside it and is never placed by the chip. Function, pipeline
and register map are given in the Manizales-XTC Specification and the
Manizales-XTC Interface.

The hand-off folder holds release 3.2 by default (commit a90e53a, run
r48), the 100 MHz grade. It is release 3.0's routed top with delay
cells placed at the SRAM inputs whose hold under the SRAM bound of the
Manizales-XTC Specification, section 14, fell short, and it keeps release
3.0's partition, clock tree, pins, outline and ports. Release 3.0 is release
2.2's function with the pair gap of 15 fine steps, 146.5 ps at the 10.0 ns
vector period (Manizales-XTC Specification, section 13). Release 3.2 replaces
release 3.1, which clocked the SRAMs earlier, as the 100 MHz grade. Release
3.0 kept release 2.0's die, ports, pin shapes, pin order and outline, as its
sign-off's frozen check shows, so a chip floorplan made for release 2.0 takes
the LEF of either grade unchanged. The chip must drive ``clk_vec`` at 10.0 ns
and keep the block's port budgets of section 6.1, which are the same in
nanoseconds as in release 2.2. An AHB-Lite transfer to the vector domain takes
one vector cycle more than in release 2.2.

Release 2.2 (commit 2f23588, runs r38 and r39) is the 80 MHz grade, built
with ``HANDOFF_RELEASE=2.2``. It has the pair gap of 12 fine steps
(Manizales-XTC Specification, section 2.7). The main figures of both grades
are listed below.

==============================  ==============================  ==============================
Figure                          Release 3.2                     Release 2.2
==============================  ==============================  ==============================
vector clock                    10.0 ns (100 MHz)               12.5 ns (80 MHz)
pair gap                        15 fine steps (146.5 ps)        12 fine steps (146.5 ps)
partition                       975.20 x 304.64 um, 420 spare   965.54 x 304.64 um, 424 spare
                                cells                           cells, 273 of them used by
                                                                ECO 2
sign-off, SRAM bound            SIGNOFF PASS at both levels     SIGNOFF PASS at both levels
                                (run r48)                       (run r48)
setup / hold, top, SRAM bound   +0.281 / +0.111 ns              +0.008 / +0.064 ns (run r48)
power at tt (estimate)          107.1 mW, workload              91.1 mW, workload (run r39)
clock at ss, top                insertion 4.056 ns, skew        insertion 4.138 ns, skew
                                0.447 ns                        0.416 ns (run r48)
==============================  ==============================  ==============================

The skew is taken over every clock sink of the top, the SRAM clock pins
included.

Each spare group has tie cells whose outputs hold the inputs of its gates,
with the gates' outputs open. The spare flip-flops are clocked and on the
scan chains. The partition's 420 spares in 8 groups and the top's 672 in 16
groups stay free for a later change.

The other figures of this document describe release 3.2 and come from run
r48, except those of release 3.0's layout that release 3.2 keeps (the
partition, the pins, the outline, the scan chains and the clock arrivals),
which come from the release run r45 of release 3.0 (commit b149515) and from
its flat timing.
Figures that rest on an estimate are marked, and section 10.1 gives the
reason. The top holds 27,563 cells and each partition 12,887. The
latency is 8 or 9 ``clk_vec`` cycles, fixed for each edge.

----------------
2 Hand-off views
----------------

``make handoff`` copies the views of both levels into ``build/handoff/``. The
SPEF files come from the sign-off run of each level, so both runs must be made
first, and ``make handoff`` stops and names the run when one of their SPEF
files is missing. ``HANDOFF_RELEASE`` (1.0, 1.1, 2.0, 2.1, 2.2, 3.0 or 3.2,
by default 3.2) selects the level folders, the sign-off runs and the
stages that the manifest names for each level's GDS, abstract and netlist.
``MANIFEST.txt`` lists every file with the stage or sign-off run that wrote
it, the release and commit it was built from and its SHA-256. The files are
listed below.

==================================  ===================================================
File                                Content
==================================  ===================================================
``MANIFEST.txt``                    file, stage, commit and SHA-256 of every view, the
                                    time stamp of the GDS files, and the top's Liberty
                                    pins whose arcs pass through an SRAM
``xtc_top/xtc_top.gds``             assembled block, with the partitions and SRAMs
                                    merged
``xtc_top/xtc_top.lef``             abstract for the chip floorplan
``xtc_top/xtc_top_ss.lib``,         timing views of the block's ports at ss 100C 1.60V,
``_tt.lib``, ``_ff.lib``            tt 25C 1.80V and ff -40C 1.95V, on the top's SPEF of
                                    the corner, with the SRAMs' bounded views at ss
                                    and ff (section 10.1)
``xtc_top/xtc_top.v``,              netlist without and with supply pins, with the
``xtc_top_pg.v``                    partitions and SRAMs as instances
``xtc_top/xtc_top_ss.spef``,        sign-off's extraction of the top at ss, tt and ff,
``_tt.spef``, ``_ff.spef``          the parasitics that the top was signed off with
``xtc_top/xtc_top_func_ss.sdc``,    standalone constraints of the functional and scan
..., ``xtc_top_shift_ff.sdc``       shift modes, one file for each corner (section 2.1)
``xtc_quad/xtc_quad.gds``,          routed partition and its abstract, supply pins on
``xtc_quad.lef``                    met4
``xtc_quad/xtc_quad_ss.lib``, ...   the partition's Liberty views, netlists, SPEF and
``xtc_quad_shift_ff.sdc``           SDCs, named as for the top
``xtc_quad/xtc_quad_budgets.txt``   the port budgets of release 1.0's partition
                                    constraints (section 6.2 gives release 3.2's)
``sram/..._ss_100C_1v60.lib``,      timing views of the SRAM that the block was
``..._tt_025C_1v80.lib``,           signed off with, bounded at ss and ff, which the
``..._ff_n40C_1v95.lib``            chip's timer must read in place of the kit's view
==================================  ===================================================

The Liberty views, SPEF and SDCs of one corner go together. Each level's
Liberty view was written on the folder's SPEF of its corner, in a session
with that corner alone, and the top's views read the partition's view of the
same corner. The partition views that the top was built and signed off with
were written on the flow's own extraction and are not shipped (section 2.2).
The views that serve each step of the chip flow are listed below.

====================  ===================================================================
Chip step             Views
====================  ===================================================================
floorplan             ``xtc_top.lef`` (outline, pins, obstructions, supply pins)
placement, routing    ``xtc_top.lef``, which closes every layer of the block
timing with views     ``xtc_top_ss.lib``, ``_tt.lib`` and ``_ff.lib``. The SDCs give the
                      budgets behind them.
timing, flat          ``xtc_top.v`` and ``xtc_quad.v``, both levels' SPEF of the corner
                      (the partition's read once for each ``u_quad`` instance), the
                      sky130hd Liberty files, the folder's SRAM views, and the top's
                      SDC of the mode and corner
DRC and LVS merge     ``xtc_top.gds``, ``xtc_top_pg.v`` and ``xtc_quad_pg.v``
simulation            ``xtc_top.v`` and ``xtc_quad.v`` with the sky130hd and SRAM models
====================  ===================================================================

``xtc_top.gds`` already holds the partitions and the SRAMs, so the chip merges
only that file. The SRAM's LEF and models come from the PDK, and its timing
from the folder's views in ``sram/``. At tt that is the PDK's view with the
transition limit below, and at ss and ff the views bounded in the
Manizales-XTC Specification, section 14, which also model the old read data
letting go after the next rising edge. Every one of them limits the transition
at ``addr0``, ``addr1`` and ``wmask0`` to 0.5 ns instead of the PDK's 0.04 ns,
which no cell meets (Manizales-XTC Specification, section 4). The block was
laid out and signed off with that limit, so a chip analysis must read these
views.

Every GDS stream records the time at which it was written. The hand-off
gives every BGNLIB and BGNSTR record of its GDS copies one fixed time, the
date of the commit (``GDS_EPOCH``), which ``MANIFEST.txt`` states. Two
builds of one commit therefore give the same checksums.

2.1 Standalone constraints
==========================

The project's own SDCs find the reference register of each port budget on
the built clock tree, through a procedure of the sign-off command, and only
when a Tcl variable tells them that the tree is built. The SDCs in the
folder need neither. There is one for each level, mode and corner (for
example ``xtc_top_func_ss.sdc``). Each is the project's SDC of its level and
mode as the timer holds it once read on the final layout with the Liberty
views of its corner, the level's sign-off SPEF of that corner, the tree built
and the clocks propagated, written back by ``write_sdc``. Every corner is
read in a session of its own, because with two corners loaded ``write_sdc``
names the ss library in the drivers. The file holds the clocks with
``set_propagated_clock``, the uncertainties, the case analysis of its mode,
the derates, the drivers, the loads, the transition limit and the crossing
bounds, and every input and output delay names its reference register by
``-reference_pin``. No file is sourced and no variable is read. ``make
handoff`` refuses a hand-off SDC that holds any command outside SDC 2.1, a
``source`` or a ``$`` substitution, and a folder that lacks a mode or a
corner of either level.

The reference register of each clock is the one nearest its mean arrival at
the file's corner, and it differs between corners, so a chip analysis must
read the SDC of the corner that it times. Read at ff, the ss SDCs of the top
move its setup slack (``make handoff-timing-bad``). Where two registers lie
within a fraction of a picosecond of the mean arrival, the folder's SDC can
name another one than sign-off did. The SRAM derate names the library of the
SRAM view of the file's corner, the folder's
``sky130_sram_1kbyte_1rw1r_8x1024_8_tt_025C_1v80`` at tt and
``..._ss_100C_1v60_bound`` and ``..._ff_n40C_1v95_bound`` at ss and ff, which
the chip's timer must read under those names.

``make handoff-timing`` times the top from the folder alone in OpenSTA, with
the PDK's sky130hd views and the folder's SRAM views, in both modes at ss and ff, and
each session reads the SDC and SPEF of its corner. It compares the setup WNS
and the worst hold slack of each session with sign-off's figures for the same
views, and passes when each lies within 5 ps. Those figures come from a
timing run of the sign-off command on the top's layout with the partition's
hand-off views (``signoff run --only timing`` with ``partition_views`` set,
into ``build/signoff/CONFIG_handoff``), which ``make handoff-timing`` makes
when the views or the configuration change. That run extracts the layout
again and gives the SPEF of the folder, apart from its date line. The
comparison of run r48 is listed below. Slacks are in ns and differences in
ps.

=====  ======  ==========  ==========  ==========  ==========  ===========
Mode   Corner  Setup,      Hold,       Setup,      Hold,       Difference,
               sign-off    sign-off    hand-off    hand-off    setup/hold
=====  ======  ==========  ==========  ==========  ==========  ===========
func   ss      +0.2807     +0.3529     +0.2807     +0.3529     0.0 / 0.0
func   ff      +2.3062     +0.1145     +2.3061     +0.1145     -0.1 / 0.0
shift  ss      +14.3329    +0.3529     +14.3329    +0.3529     0.0 / 0.0
shift  ff      +24.2661    +0.1106     +24.2662    +0.1106     +0.1 / 0.0
=====  ======  ==========  ==========  ==========  ==========  ===========

Every slack of the folder lies within 0.1 ps of sign-off's, and the clock
periods of the func SDC match sign-off's. ``make handoff-timing-bad``
shows that the comparison refuses a changed clock period, a figure missing
from the sign-off report, an SDC line that the timer cannot read and the ss
SDCs read at ff.

2.2 Partition views
===================

The top's layout was built, and signed off, with the partition's Liberty
views written on the flow's own extraction, which is made as sign-off's is,
with the kit's via cut resistances. The hand-off views are written on the
signed-off parasitics. The top's setup slack with each set of views, and in
flat timing, is listed below in ns (run r48).

=====  ======  =====================  =====================  ===========
Mode   Corner  Top, flow views        Top, hand-off views    Flat
               (sign-off run)
=====  ======  =====================  =====================  ===========
func   ss      +0.281                 +0.281                 +0.282
func   ff      +2.306                 +2.306                 +2.323
shift  ss      +14.333                +14.333                +14.259
shift  ff      +24.266                +24.266                +24.249
=====  ======  =====================  =====================  ===========

The two sets of views of release 3.0's partition are identical byte for
byte, so the top's slacks with them are equal. In the func mode the views
are up to 0.017 ns more pessimistic than flat timing. In the shift mode they
are more optimistic, by 0.074 ns at ss and 0.017 ns at ff, on the path from
``scan_en`` into ``u_quad3``. Flat timing reads both levels' netlists and is
the reference. Where the
views are more optimistic than flat timing, a chip analysis with views must
keep that margin, or time the block flat.

--------------------------
3 Outline, pins and layers
--------------------------

3.1 Outline and keep-outs
=========================

The block is a rectangle of 2,141.76 x 1,860.48 um in R0, with its origin at
the lower left corner. Its core of 2,130.72 x 1,849.60 um lies inside margins
of 5.52 um (west and east) and 5.44 um (north and south). It routes on met1
to met5 and uses li1 inside its cells. The partitions route on met1 to met4,
and the top routes met5 over them. The abstract closes every layer that the
block uses over the whole outline, as the partition's abstract does for its
layers, so the chip places no cell and routes no wire or via over the block.
Chip wires meet the signal pins at the die boundary from outside, and the
chip's supply wires join the met5 straps only at their ends (section 4). The
space in front of each pin row is kept free for those wires. The core
margins hold no cells, and every SRAM and partition has a 5 um placement
halo. Metal density was not checked at either level, so the chip's density
check must cover the block's area.

3.2 Pins
========

The block has 711 signal pins and no pin on the east edge. Every pin is a
FIXED shape at the die boundary. A met2 pin is 0.14 x 0.49 um, a met4 pin is
0.30 x 0.80 um and a met3 pin is 0.80 x 0.30 um. The north and south rows
alternate between met2 and met4, and a position under an upright met4 supply
strap is passed over. The pins are listed below by group. Positions are in um.

==============================  =====  ====  ==============  ==========  ========================
Group                           Edge   Pins  Layers          Pitch (um)  Position
==============================  =====  ====  ==============  ==========  ========================
``clk_vec``                     north  1     met2                        x = 1,071.11
``rst_vec_n``                   north  1     met2                        x = 1,072.49
``seq_*``                       north  192   met2 96,        0.69,       x = 995.90 to 1,147.70
                                             met4 96         1.38 each
``vnr_*``                       south  384   met2 189,       0.46,       x = 975.43 to 1,168.86
                                             met4 195        0.92 each
``clk_fab``                     west   1     met3                        y = 930.58
``rst_fab_n``                   west   1     met3                        y = 933.30
AHB-Lite inputs                 west   63    met3            1.36        y = 934.66 to 1,018.98
AHB-Lite outputs                west   34    met3            1.36        y = 882.30 to 927.86
``test_mode``, ``scan_en``,     west   10    met3            1.36        y = 867.34 to 880.26
scan bits 12 to 15
scan bits 0 to 5                west   12    met3            1.36        y = 1,463.70 to 1,478.66
scan bits 6 to 11               west   12    met3            1.36        y = 381.82 to 396.78
==============================  =====  ====  ==============  ==========  ========================

Events of the west partitions' channels enter west of ``clk_vec``, and their
corrected edges leave west of the south edge's middle. The partition's own
480 pins lie on met2 at a pitch of 1.84 um on the edge that faces the top's
crossbar band, and only the top reaches them.

--------
4 Supply
--------

The block has one supply domain on VPWR and VGND. The SRAMs' ``vccd1`` and
``vssd1`` and the cells' ``VPB`` and ``VNB`` are tied to them in
``xtc_top_pg.v``. The grid of each level is listed below.

=========  ======  ======  =====  ===========  ==========================================
Level      Layer   Width   Pitch  Direction    Use
=========  ======  ======  =====  ===========  ==========================================
partition  met1    0.48    row    east-west    cell rails
partition  met4    1.60    55.2   north-south  straps at offset 27.6, and supply pins
top        met1    0.48    row    east-west    cell rails in the bands, spine and strips
top        met4    1.60    55.2   north-south  straps at offset 27.6 in the bands, spine
                                               and strips
top        met5    1.60    27.2   east-west    straps at offset 13.6 over the whole core,
                                               and supply pins
=========  ======  ======  =====  ===========  ==========================================

Widths and pitches are in um, and each pitch is that of one net, so VPWR and
VGND straps alternate at half of it. The met5 straps cross the partitions'
met4 straps and the SRAMs' met4 rings and join them with vias. The block's
supply pins are its met5 straps: 68 for VPWR (centres y = 32.64 to 1,855.04 um)
and 68 for VGND (y = 19.04 to 1,841.44 um), each 1.6 um wide and running from
x = 5.52 to 2,136.24 um, and a VGND strap at y = 923.10 um in two pieces,
from x = 5.52 to 1,027.52 um and from x = 1,136.32 to 2,131.52 um. The chip
reaches them only at their ends, on met5.

The static drop limit of 3% per rail is divided between the levels,
because their drops add: 1.5% within the partition and 1.5% at the top, each
SRAM taken at 4 mW. The measured drops of release 3.2 are listed below.

==========  ======  ===========================  ===========================================
Level       Share   Measured, worst rail         Supplies taken as ideal at
==========  ======  ===========================  ===========================================
partition   1.5%    0.010% (0.182 mV)            the partition's met4 supply pins
top         1.5%    0.037% (0.665 mV, VPWR at    the block's 68 VPWR and 70 VGND met5 pin
                    ``u_table0``)                shapes, over their whole length
block       3%      0.047%
==========  ======  ===========================  ===========================================

The shares leave nothing of the 3% for the chip. The drop of the chip grid up
to the block's straps, and the drop along the straps from the ends where the
chip feeds them, are outside these figures and must be held within the chip's
budget. The top's drop rests on the SRAMs at 4 mW each and is an estimate.

--------
5 Clocks
--------

5.1 Clock entry and H-tree
==========================

``clk_vec`` enters on met2 at the middle of the north edge. A drawn H-tree of
``sky130_fd_sc_hd__clkbuf_16`` buffers carries it to the four partitions
(Manizales-XTC Specification, section 9). Its trunk runs on met4 down the
spine (x = 1,040.98 um) to the centre buffer, its legs on met5 along the
midline (y = 936.70 um) and its branches on met4 (x = 493.58 and 1,648.18 um)
to one tap buffer beside each partition's pin edge. Each tap drives its
partition's clock pin directly. The top's registers, clock gates and SRAM
clock pins hang on a tree below a root buffer beside the centre buffer, and
one clock buffer after that root balances the two levels. ``clk_fab`` enters
on the west edge and has a small tree in the west strip.

The arrivals of release 3.0's clock tree, which release 3.2 keeps, are listed
below from its flat timing, measured from the clock pins with the 5%
derate on the sign-off parasitics of both levels. An arrival at a register is
the mean of its early and late figure, and the registers are the top's own.

========================================================  ===========  ===========
Figure                                                    ss           ff
========================================================  ===========  ===========
tap arrivals at the four partition clock pins             1.998 to     0.743 to
                                                          2.057 ns     0.769 ns
mean ``clk_vec`` arrival at the registers                 3.603 ns     1.357 ns
mean ``clk_fab`` arrival at the registers                 3.463 ns     1.287 ns
========================================================  ===========  ===========

At tt the mean arrivals are 2.031 ns (``clk_vec``) and 1.927 ns
(``clk_fab``). The port registers of ``clk_vec`` lie within 0.260 ns of the
mean arrival at ss. The insertion delay at ss and the skew within an
instance and across the block are given in section 1, against 6.0 ns, 0.5 ns
and 0.7 ns, and the clock slew at tt is 143 ps.

5.2 Latency and budgets
=======================

The block needs no source latency from the chip. Its SDCs define each clock
at its pin and set no clock latency, and every port budget is referenced to
the register nearest the mean arrival of its clock (``-reference_pin``, chosen
at each corner once the tree is built and named in the folder's SDCs, section
2.1). The budgets are therefore counted from the block's registers, and a
delay that the chip puts ahead of a clock pin moves those registers and the
reference together.

The chip tree must take each clock pin as a sink with the internal latency of
section 5.1, 3.60 ns at ss and 1.36 ns at ff for ``clk_vec``. The budgets of
section 6 then hold for chip registers clocked at the same time as the
block's. A chip register clocked d later loses d of each input budget and d of
the hold margin at the outputs. The Liberty views state the internal latency
on their clock pins (``min_clock_tree_path`` and ``max_clock_tree_path``),
which a chip tree builder can take as the pin's insertion delay.

The SRAMs deliver read data after the falling edge of ``clk_vec``, so the
timing assumes a duty cycle of 50% (falling edge at 5.0 ns, 6.25 ns in
release 2.2). A later falling edge comes off the read paths, of which the
least slack is +0.838 ns at ss in flat timing (an estimate). Sign-off's pulse
width report of the func mode is empty at every corner, and its least
minimum-period slack is +0.309 ns at ss, at ``u_quad0/clk_vec``.

5.3 The fabric clock
====================

``clk_fab`` is asynchronous to ``clk_vec`` in the func mode. Every path
between them lies inside the block and is bounded to 10.0 ns (12.5 ns only
into ``ahb_hrdata``, and 12.5 ns throughout in release 2.2) with clock latency
ignored (Manizales-XTC Specification, sections 5.2 and 13.3). No port is timed
against both clocks, so the chip needs no exception at the block's ports. The
bounds form no port arc and are not in the Liberty views, and a flat chip
analysis takes them from the top's func SDCs.

In the shift mode the tester drives both clocks in phase from one 50 ns
source, and paths between them are timed as single-cycle paths. The block
balances its ``clk_fab`` tree to ``clk_vec`` by six delay cells after the
port (mean arrivals 3.463 and 3.603 ns at ss), so the chip must bring the two
edges to the two pins at the same time. Any skew between the pins comes off
the shift-mode hold margin at ff, which is +0.111 ns from
``clk_fab`` to ``clk_vec`` (sign-off) and +0.191 ns from
``clk_vec`` to ``clk_fab`` (flat timing).

-------------
6 Port timing
-------------

6.1 Block ports
===============

The port budgets of the top are listed below in ns, each an input or output
delay against its clock's mean arrival at the registers (section 5.2). Every
minimum is 0. They stand in the SDCs and in the locked limits of the top.

===================  ==================  ========  ====================  ====================
Interface            Ports               Clock     func                  shift
===================  ==================  ========  ====================  ====================
sequencer            ``seq_*``           clk_vec   in 5.0                in 5.0
verniers             ``vnr_*``           clk_vec   out 6.25              out 6.25
vector reset         ``rst_vec_n``       clk_vec   in 2.5                in 2.5
AHB-Lite             ``ahb_*``           clk_fab   in and out 9.0        in and out 9.0
fabric reset         ``rst_fab_n``       clk_fab   in 9.0                in 9.0
vector chains        ``scan_in[14:0]``,  clk_vec   in 5.0, out 6.25      in and out 20.0
                     ``scan_out[14:0]``
fabric chain         ``scan_in[15]``,    clk_fab   in and out 9.0        in and out 20.0
                     ``scan_out[15]``
scan enable          ``scan_en``         both      constant 0            in 20.0
test mode            ``test_mode``                 constant 0            constant 1
===================  ==================  ========  ====================  ====================

The first and last flop of each chain are functional registers, so the scan
ports stay timed in the func mode. The block was timed with
``sky130_fd_sc_hd__clkbuf_8`` driving the two clock pins,
``sky130_fd_sc_hd__buf_2`` driving every other input, 10 fF on every output
and 25 fF on ``vnr_*``, and a transition limit of 1.0 ns. The chip must drive
the pins at least as strongly and load them no more, or time the ports again
with the chip's drivers and loads. ``rst_vec_n`` must come from a register on
``clk_vec`` and reach the pin within 2.5 ns of the block's mean clock arrival,
the tightest budget of the block. The least port slacks of release 3.2's
sign-off, and its least hold slacks between the clocks, are listed below.

==============================  ======  ==========  ==================================================
Check                           Corner  Slack (ns)  Path
==============================  ======  ==========  ==================================================
input setup, func               ss      +1.022      ``scan_in[10]`` to ``u_quad3/scan_in[1]``
setup from ``rst_vec_n``, func  ss      +0.501      ``rst_vec_n`` to the input register's synchronous
                                                    clear
recovery, func                  ss      +0.529      ``rst_vec_n`` to ``u_ahb_slave.u_vec_ready_sync``,
                                                    under the 10.0 ns crossing bound
output setup, func              ss      +0.355      output register to ``vnr_coarse[13]``
input hold, func                ff      +0.147      ``seq_fine[19]`` to the input register
removal, func                   ff      +0.144      ``rst_vec_n`` to ``u_crossbar.u_select``
output hold, func               ff      +0.378      output register to ``vnr_fine[56]``
crossing hold, shift            ff      +0.111      ``u_ahb_slave.request_partition`` (``clk_fab``) to
                                                    ``u_config_engine.op_partition`` (``clk_vec``)
crossing hold, shift            ff      +0.191      ``u_config_engine.ack`` (``clk_vec``) to
                                                    ``u_ahb_slave.u_ack_sync`` (``clk_fab``)
==============================  ======  ==========  ==================================================

6.2 Partition budgets
=====================

The partition was closed against the budgets below, in ns, which its SDCs in
the folder hold. Each is the top's share of the boundary path, and the
partition keeps the rest (Manizales-XTC Specification, sections 10.2 and
13.3). Release 2.2's budgets are given where they differ. ``test_mode`` is
held by case analysis and has no budget.

=============================  ====================  ====================  ====================
Ports                          func                  shift                 func, release 2.2
=============================  ====================  ====================  ====================
``vic_*``                      in 3.0, min 0.2       as func
``agg_*``                      in 1.35, min 0.2      as func               in 1.2
``tab_ren``, ``tab_addr``      out 4.0, min 0.0      as func               out 5.5
``tab_rdata``                  in 7.25, min 5.0      in 25.0, min 0.2      in 8.5, min 6.25
                               (estimate)                                  (estimate)
``cfg_*`` inputs               in 4.0, min 0.2       as func
``cfg_rdata``                  out 7.5, min 0.0      as func               out 8.0
``out_*``                      out 6.0, min 0.0      as func               out 8.0
``rst_vec_n``                  in 6.0, min 0.2       as func
``scan_in``                    in 6.0, min 0.2       in 25.0, min 0.0
``scan_out``                   out 7.75, min 0.0     out 25.0, min 0.0     out 7.25
``scan_en``                    constant 0            in 25.0, min 0.0
=============================  ====================  ====================  ====================

The partitions are mirror images of one hardened block, so the budgets must
hold in all four placements. Flat timing reads both levels' netlists and the
parasitics of their sign-off runs at each corner with the top's SDC, and so
times every boundary path in the placement, orientation and wiring of its
instance. When every path of all four instances passes in both modes at both
corners, with a TNS of 0, the budgets hold in all four placements. The
figures of release 3.2 in run r48 are listed below in ns.

=====  ======  =========  ========  =====================  ===================
Mode   Corner  Setup WNS  Hold WNS  Boundary setup         Boundary hold
=====  ======  =========  ========  =====================  ===================
func   ss      +0.282     +0.419    +0.282, ``u_quad3``    +0.835, ``u_quad0``
func   ff      +2.323     +0.115    +2.386, ``u_quad3``    +0.205, ``u_quad0``
shift  ss      +14.259    +0.419    +14.259, ``u_quad3``   +0.835, ``u_quad0``
shift  ff      +24.249    +0.111    +24.249, ``u_quad3``   +0.216, ``u_quad0``
=====  ======  =========  ========  =====================  ===================

Every path passes, with a TNS of 0. At ss the worst boundary path runs from
the crossbar register ``u_crossbar.agg_coarse[582]`` into ``u_quad3`` in the
func mode, and from ``scan_en`` into ``u_quad3`` in the shift mode. At ff the
worst boundary hold path runs from the read data of ``u_table1`` into
``u_quad0``.

--------
7 Resets
--------

Each clock domain has an active-low reset, ``rst_vec_n`` on ``clk_vec`` and
``rst_fab_n`` on ``clk_fab``, which is HRESETn of the AHB-Lite port. The
chip's reset controller must assert and release each of them on a rising edge
of its clock. Neither reset passes through a synchronizer of its domain inside
the block, and recovery, removal and the synchronous clear paths are timed
against the budgets of section 6.1. The minimum lengths, alone or together,
are 4 ``clk_vec`` periods (40 ns, 50 ns in release 2.2) for ``rst_vec_n`` and
5 ``clk_fab`` periods (100 ns) for ``rst_fab_n`` (Manizales-XTC Specification,
section 6.3). The testbench applies each reset at exactly these lengths. The
effect of each reset alone is listed below.

==============================  ==================================  ==================================
Item                            ``rst_vec_n`` alone                 ``rst_fab_n`` alone
==============================  ==================================  ==================================
events in the pipeline          lost, every slot whole or invalid   kept
SEL, EN, EDGE, WEIGHT, DESKEW   cleared to 0                        kept
BYPASS and TABLES_READY         set to 1                            kept
table contents                  kept                                kept
``vnr_*``                       0 from the first edge in reset      kept
AHB-Lite slave                  answers ERROR while the vector      state cleared, HREADYOUT 1, HRESP
                                domain is in reset                  0 and HRDATA 0 from the assertion
transfer under way              performed once or not at all        performed once or not at all,
                                                                    master in reset
==============================  ==================================  ==================================

The first event accepted after a vector reset is the one presented in the
first cycle with ``rst_vec_n`` high. Transfers sampled at the first two
``clk_fab`` edges after ``rst_vec_n`` rises are answered with ERROR, one at
the third edge may be, and later ones are accepted. After a fabric reset the
first transfer accepted is the one sampled at the first ``clk_fab`` edge with
``rst_fab_n`` high. The outcome in each phase of a transfer is given in the
Manizales-XTC Interface, section 6.

---------------------------------
8 Configuration and table loading
---------------------------------

The correction tables are held in the SRAMs, which are not reset and hold
random data at power-up. They can be written only while ``CTRL.BYPASS`` is
set, and an access with BYPASS clear is answered with ERROR. While BYPASS is
set every event takes a correction of 0 and the deskew and the constant of
128 fine steps still apply. The register map is given in the Manizales-XTC
Interface, section 3. The order of operations after power-up is listed below.

====  ============================================================================
Step  Operation
====  ============================================================================
1     Hold ``test_mode`` and ``scan_en`` at 0 and start both clocks.
2     Assert both resets, in either order, overlapping or not, for at least
      their minimum lengths and release each on a rising edge of its clock.
      BYPASS and TABLES_READY read 1.
3     Start the first transfer at the fourth ``clk_fab`` edge after
      ``rst_vec_n`` rises or later, or repeat one that is answered with ERROR.
4     Write XSEL (SEL and EN), EDGE, WEIGHT and DESKEW of every channel.
5     Write the 512 entries of each of the 16 tables (8,192 transfers) as byte
      transfers (HSIZE 000) on the lane of ``ahb_haddr[1:0]``.
6     Read back the tables if required.
7     Write 0 to CTRL to clear BYPASS. Every event presented after the OKAY
      response of that write reads its table.
====  ============================================================================

Every table access gets wait states while it crosses between the clocks.
Sequencer events may be presented from the first cycle after ``rst_vec_n``
rises. Per-pin deskew calibration absorbs the latency and the constant of
128 fine steps, so it is made with the configuration in place.

To reload tables in operation, write 1 to CTRL, load them and clear BYPASS
again. The engine makes a table access only when BYPASS has been set for at
least four ``clk_vec`` cycles, so no pipeline read is left by then
(Manizales-XTC Specification, section 4). Setting BYPASS before several
weights, edges or selects are changed also avoids mixed corrections
(Manizales-XTC Interface, section 7.3). A vector reset clears the
configuration registers and sets BYPASS but keeps the tables, so after it
steps 3, 4 and 7 are repeated.

------
9 Scan
------

The block has full scan with 16 chains. Every flop is a scan flop, and the
chains were stitched by location after global placement. No chain ends on the
first stage of a synchronizer. The chains of release 3.0's layout, which
release 3.2 keeps, are listed below.

==========  ========  ========  =======  ========================================
Scan bits   Clock     Flops     Level    Contents
==========  ========  ========  =======  ========================================
[2:0]       clk_vec   829 each  u_quad0  the partition's three chains, passed
                                         through the top on bits 3q to 3q+2
[5:3]       clk_vec   829 each  u_quad1  as above
[8:6]       clk_vec   829 each  u_quad2  as above
[11:9]      clk_vec   829 each  u_quad3  as above
[12]        clk_vec   758       top      datapath, SRAM port logic, configuration
                                         engine, vector side of the crossing
[13]        clk_vec   758       top      as above
[14]        clk_vec   758       top      as above
[15]        clk_fab   36        top      AHB-Lite slave, fabric side of the
                                         crossing
==========  ========  ========  =======  ========================================

The chains hold 12,258 flops, spare flip-flops included. The longest has
829, so one load takes 829 shift cycles (41.45 us at 50 ns). Both clocks run
at 50 ns in phase in shift and capture (section 5.3). In shift (``test_mode``
1, ``scan_en`` 1) every clock gate is open through its test enable. In
capture (``test_mode`` 1, ``scan_en`` 0) the flops take their functional
inputs and the gates follow their enables. In operation both inputs are held
at 0.

While ``test_mode`` is 1 every SRAM is deselected and its wrapper returns a
function of its port inputs as read data, so capture sees the table-address
adders, the saturation and the port logic (Manizales-XTC Specification,
section 5). The tables therefore keep their contents through a scan test, but
every flop is overwritten, so both resets and the steps of section 8 must
follow it. In the RTL each ``scan_out`` bit is a feed-through of its
``scan_in`` bit, and only the netlists carry the chains. The scan shift
simulation of run r48 found all 19 chains intact (the partition's 3 alone
and the block's 16).

---------------------------------------
10 Limits, estimates and checks not run
---------------------------------------

10.1 Estimates
==============

The kit characterises the SRAM at tt only. At ss and ff the block is signed
off with, and the hand-off ships, views bounded by the kit's cell ratios and
by transistor-level measurements of the macro's input side (Manizales-XTC
Specification, section 14, and ``sram/README.rst``), and the chip must read
them. The hold at the SRAM inputs, the macro's clock driver and the loss of
the old read word after the next rising edge rest on those measurements. The
read access at ss rests on the kit's typical view times the cell ratio,
because the whole-macro transistor-level decks did not finish, so every
figure on an SRAM read path at ss is an estimate. This covers the
``tab_rdata`` budget of the partition, the slacks of the read paths at the
top and in flat timing, and the arcs marked in the top's Liberty views. The
power and the top's IR drop rest on each SRAM taken at 4 mW and are
estimates too. The behavioural model of the SRAM delivers its read data
after the falling edge by delays, so a simulation without delays loses it.

10.2 Limit of the function
==========================

Correction terms come only from aggressor events of the same period. An
aggressor edge late in the previous period is never seen, even when it lies
one fine step (9.77 ps, 12.2 ps in release 2.2) from the victim's edge, for
example channel 6 at {31,31} in period 20 and victim channel 5 at {0,0} in
period 21. Looking back one period would need a tenth cycle of latency
(Manizales-XTC Specification, section 2.8).

10.3 Checks not run
===================

The checks that were not run, or were run only in part, are listed below.

=================================  ===========================================================
Check                              Reason
=================================  ===========================================================
stuck-at coverage of scan          no capture pattern set has been generated, so the coverage
                                   is not known. Only the shift is simulated.
testbench on the netlists          run only inside the sign-off command's gate simulation
equivalence of the scan path       compared with ``scan_en`` at 0, and the chains are left to
                                   the scan shift simulation
resets of the registers at SRAM    listed by reading the RTL, with no structural check tool
pins and outputs
clock domain crossings             structure only. Pulse widths and the data's stability are
                                   left to the testbench.
metal density                      not checked at either level
DRC and LVS inside the partitions  black boxes at the top, checked at their edges. The
and SRAMs                          partition passed in its sign-off run, and the SRAM is the
                                   PDK's macro.
some LEF58_ENCLOSURE rules         skipped by the router's checker. The DRC deck ran on the
                                   GDS of both levels.
IR drop                            static only, with ideal supplies along the whole supply
                                   pins. Dynamic drop, the drop along the straps and
                                   electromigration were not analysed.
power                              activity without cell delays, so glitch power is left out
top timing in the sign-off run     made with the partitions' Liberty views of the flow's own
                                   extraction (section 2.2), while flat timing (section 6.2)
                                   covers both levels on their sign-off parasitics
release of ``rst_vec_n`` at the    not timed against ``clk_fab``, because the second stage
fabric reset synchronizer          holds the reset value across the release (Manizales-XTC
                                   Specification, section 5.2)
hand-off views                     The top's abstract and netlists with supply pins have not
                                   been compared with the layout. The top's timing on the
                                   Liberty views has been compared with flat timing only in
                                   the worst setup slack of each mode and corner (section
                                   2.2). The partition's own views were compared with
                                   nothing.
hand-off timing at tt and of the   ``make handoff-timing`` compares the top at ss and ff
partition                          only. The tt files and the partition's SPEF and SDCs are
                                   not compared with sign-off.
=================================  ===========================================================
