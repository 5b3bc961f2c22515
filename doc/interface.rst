=======================
Manizales-XTC Interface
=======================

-----------
1 Top level
-----------

The top ``xtc_top`` has its ports on three die edges. Sequencer events and the
vector clock enter on the north edge, corrected edges leave on the south edge,
and AHB-Lite and test sit on the west edge. Widths that depend on
``AGGRESSORS`` (A) are given for A = 8. A budget is the input or output delay of
the port against the mean arrival of its clock at the registers, in the func
mode unless marked. The budgets are derived in the specification, section 10.

In the reset column, "from the assertion" means that the port changes right
after the edge that asserts the reset, through an asynchronous reset. "From the
first edge in reset" means the first rising edge of the port's clock that
samples the reset low, one edge after the assertion.

1.1 North edge
==============

The north edge ports are listed below.

==============  ===  =====  ========  ================================  ================================  ================
Port            Dir  Bits   Clock     Meaning                           Reset                             Budget (ns)
==============  ===  =====  ========  ================================  ================================  ================
``clk_vec``     in   1                vector clock                                                        period 10.0
                                                                                                          in release 3.2,
                                                                                                          12.5 in release
                                                                                                          2.2, 50 in shift
``rst_vec_n``   in   1      clk_vec   vector domain reset, active low   asserted and released on a        in 2.5
                                                                        rising edge of ``clk_vec``
``seq_valid``   in   16     clk_vec   event of channel c at bit c       ignored while ``rst_vec_n``       in 5.0
                                                                        is low
``seq_pol``     in   16     clk_vec   1 for a rising edge               ignored                           in 5.0
``seq_coarse``  in   80     clk_vec   channel c at [5c+4:5c]            ignored                           in 5.0
``seq_fine``    in   80     clk_vec   channel c at [5c+4:5c]            ignored                           in 5.0
==============  ===  =====  ========  ================================  ================================  ================

The short budget of ``rst_vec_n`` leaves the top 3.5 ns to spread the reset over
the die. The chip's reset controller must therefore drive it from a register on
``clk_vec`` and deliver it to the pin within 2.5 ns of the clock.

1.2 South edge
==============

The south edge ports are listed below. Slots 2c and 2c+1 belong to channel c,
and their use is given in the specification, section 2.7. From release 1.1,
when both slots of a channel are valid, slot 2c+1 comes at least 8 fine steps
(97.7 ps) after slot 2c, as the pin timing verniers need; release 1.0 let it
come 0 to 7 steps after. Release 2.2 (ECO 2) raises this gap to 12 fine steps
(146.5 ps) for verniers that need the wider spacing. The 100 MHz grade,
release 3.2, gives slot 2c+1 at least 15 fine steps (146.5 ps at 10.0 ns)
after slot 2c.

==============  ===  =====  ========  ================================  ================================  ==========
Port            Dir  Bits   Clock     Meaning                           Reset                             Budget (ns)
==============  ===  =====  ========  ================================  ================================  ==========
``vnr_valid``   out  32     clk_vec   slot i valid at bit i             0 from the first edge in reset    out 6.25
``vnr_pol``     out  32     clk_vec   1 for a rising edge               0 from the first edge in reset,   out 6.25
                                                                        and while the slot is invalid
``vnr_coarse``  out  160    clk_vec   slot i at [5i+4:5i]               as ``vnr_pol``                    out 6.25
``vnr_fine``    out  160    clk_vec   slot i at [5i+4:5i]               as ``vnr_pol``                    out 6.25
==============  ===  =====  ========  ================================  ================================  ==========

1.3 West edge
=============

The AHB-Lite and test ports are listed below. ``ahb_hburst`` and ``ahb_hprot``
are ignored.

=================  ===  =====  ========  =============================  ================================  ==============
Port               Dir  Bits   Clock     Meaning                        Reset                             Budget (ns)
=================  ===  =====  ========  =============================  ================================  ==============
``clk_fab``        in   1                fabric clock. The minimum                                        period 20, 50
                                         reset lengths of the                                             in shift
                                         specification, section 6.3,
                                         hold with ``clk_fab`` at 20
                                         ns and ``clk_vec`` at the
                                         grade's period.
``rst_fab_n``      in   1      clk_fab   HRESETn                        asserted and released on a        in 9.0
                                                                        rising edge of ``clk_fab``
``ahb_hsel``       in   1      clk_fab   HSEL                                                             in 9.0
``ahb_haddr``      in   16     clk_fab   HADDR                                                            in 9.0
``ahb_htrans``     in   2      clk_fab   HTRANS                                                           in 9.0
``ahb_hwrite``     in   1      clk_fab   HWRITE                                                           in 9.0
``ahb_hsize``      in   3      clk_fab   HSIZE                                                            in 9.0
``ahb_hburst``     in   3      clk_fab   HBURST                                                           in 9.0
``ahb_hprot``      in   4      clk_fab   HPROT                                                            in 9.0
``ahb_hwdata``     in   32     clk_fab   HWDATA                                                           in 9.0
``ahb_hready``     in   1      clk_fab   HREADY                                                           in 9.0
``ahb_hreadyout``  out  1      clk_fab   HREADYOUT                      1 from the assertion of           out 9.0
                                                                        ``rst_fab_n``
``ahb_hresp``      out  1      clk_fab   HRESP                          0 from the assertion of           out 9.0
                                                                        ``rst_fab_n``
``ahb_hrdata``     out  32     clk_fab   HRDATA                         0 from the assertion of           out 9.0
                                                                        ``rst_fab_n``
``test_mode``      in   1                0 in func, 1 in shift                                            constant
``scan_en``        in   1      both      shift enable and clock gate                                      0 in func,
                                         test enable                                                      in 20.0 in
                                                                                                          shift
``scan_in``        in   16     chain     chain inputs, bit 15 on                                          in 5.0, bit 15
                                         ``clk_fab``                                                      in 9.0, in
                                                                                                          20.0 in shift
``scan_out``       out  16     chain     chain outputs, equal to                                          out 6.25, bit
                                         ``scan_in`` in the RTL                                           15 out 9.0,
                                                                                                          out 20.0 in
                                                                                                          shift
=================  ===  =====  ========  =============================  ================================  ==============

-----------
2 Partition
-----------

The partition ``xtc_quad`` has all of its ports on the long edge that faces the
die centre, and every port except the test ports is on ``clk_vec``. Local
channel k of ``u_quad(q)`` is channel 4q+k. Its ports are listed below. Every
minimum budget is 0.2 ns for an input and 0 for an output, except where given.
Release 3.2's budgets are derived in the specification, section 13.3.

================  ===  ==========  ============================================  ============================  ====================================
Port              Dir  Bits        Meaning                                       Reset                         Budget (ns)
================  ===  ==========  ============================================  ============================  ====================================
``clk_vec``       in   1           clock tap at the middle of the long edge
``rst_vec_n``     in   1           timed, as at the top                                                        in 6.0
``vic_valid``     in   4           local channel k at bit k                                                    in 3.0
``vic_pol``       in   4           local channel k at bit k                                                    in 3.0
``vic_coarse``    in   20          local channel k at [5k+4:5k]                                                in 3.0
``vic_fine``      in   20          local channel k at [5k+4:5k]                                                in 3.0
``agg_valid``     in   4A (32)     slot j of local victim k at bit kA+j,                                       in 1.35 (release 2.2: in 1.2)
                                   already combined with EN
``agg_pol``       in   4A (32)     slot j of local victim k at bit kA+j                                        in 1.35 (release 2.2: in 1.2)
``agg_coarse``    in   20A (160)   slot j of local victim k at                                                 in 1.35 (release 2.2: in 1.2)
                                   [5(kA+j)+4:5(kA+j)]
``tab_ren``       out  4           valid and ``use_table`` of local channel k,   0 from the first edge in      out 4.0 (release 2.2: out 5.5)
                                   combinational from the n+3 register           reset
``tab_addr``      out  36          {pol, saturated sum} of local channel k at    none, any value while         out 4.0 (release 2.2: out 5.5)
                                   [9k+8:9k], combinational                      ``tab_ren`` is 0
``tab_rdata``     in   32          local channel k at [8k+7:8k], valid after                                   in 7.25, min 5.0 (release 2.2:
                                   the falling edge of the cycle with                                          in 8.5, min 6.25), in 25.0 in
                                   ``tab_ren`` high, taken at the next rising                                  shift
                                   edge
``cfg_req``       in   1           one-cycle request from the configuration                                    in 4.0
                                   engine
``cfg_write``     in   1           1 for a write, 0 for a read                                                 in 4.0
``cfg_addr``      in   9           {local channel[1:0], item[6:0]}                                             in 4.0
``cfg_wdata``     in   9           field in the low bits                                                       in 4.0
``cfg_rdata``     out  9           field of the last read, zero-extended         0 from the assertion of       out 7.5 (release 2.2: out 8.0)
                                                                                 ``rst_vec_n``
``cfg_bypass``    in   1           level of ``CTRL.BYPASS``                                                    in 4.0
``out_valid``     out  8           slot i valid, slots 2k and 2k+1 of local      0 from the assertion of       out 6.0 (release 2.2: out 8.0)
                                   channel k                                     ``rst_vec_n``
``out_pol``       out  8           1 for a rising edge                           0 from the assertion, and     out 6.0 (release 2.2: out 8.0)
                                                                                 while the slot is invalid
``out_coarse``    out  40          slot i at [5i+4:5i]                           as ``out_pol``                out 6.0 (release 2.2: out 8.0)
``out_fine``      out  40          slot i at [5i+4:5i]                           as ``out_pol``                out 6.0 (release 2.2: out 8.0)
``test_mode``     in   1           no load in the partition                                                    constant
``scan_en``       in   1           clock gate test enable                                                      0 in func, in
                                                                                                               25.0 in shift,
                                                                                                               min 0
``scan_in``       in   3           chain inputs                                                                in 6.0, in
                                                                                                               25.0 in shift,
                                                                                                               min 0 in shift
``scan_out``      out  3           chain outputs, equal to ``scan_in`` in the                                  out 7.75 (release 2.2: out
                                   RTL                                                                         7.25), out 25.0 in shift
================  ===  ==========  ============================================  ============================  ====================================

At the top, ``u_quad(q)`` connects to ``scan_in[3q+2:3q]`` and
``scan_out[3q+2:3q]``. Local channel k reads macro ``u_table(2q + k/2)``, on port
0 at {0, ``tab_addr``} for even k and on port 1 at {1, ``tab_addr``} for odd k.

A request with ``cfg_req`` 1 at edge E is performed at E. In release 3.2 the
partition registers ``cfg_addr``, so the request uses the address sampled at
edge E-1. A write updates the addressed register at E. A read loads ``cfg_rdata`` at E, and it holds until the
next read. The items are listed below.

=====================  =========================  ==========================
Item                   Register                   Field
=====================  =========================  ==========================
8j + b (j < A)         WEIGHT slot j, bucket b    6 bits, signed
64 + k (k = 0 to 6)    EDGE k                     6 bits, signed
71                     DESKEW                     9 bits, unsigned
any other              none                       write ignored, read 0
=====================  =========================  ==========================

--------------
3 Register map
--------------

The AHB-Lite slave decodes a 64 KB window on ``ahb_haddr[15:0]`` with
little-endian byte lanes. The map is listed below, with c the channel (0 to 15).

================================  =============================  ======  ===========  ===========
Address                           Name                           Size    Access       Reset
================================  =============================  ======  ===========  ===========
0x0000 + 0x200 c + i              TABLE c entry i (i < 512)      byte    read, write  not reset
0x2000                            CTRL                           word    read, write  0x00000001
0x2004                            STATUS                         word    read         0x00000001
0x2400 + 0x20 c + 4 j             XSEL c slot j (j < A)          word    read, write  0x00000000
0x2800 + 0x20 c + 4 k             EDGE c k (k < 7)               word    read, write  0x00000000
0x2C00 + 4 c                      DESKEW c                       word    read, write  0x00000000
0x3000 + 0x100 c + 0x20 j + 4 b   WEIGHT c slot j bucket b       word    read, write  0x00000000
                                  (j < A, b < 8)
================================  =============================  ======  ===========  ===========

The fields are listed below. A read returns the field zero-extended in the low
bits, so the signed fields are not sign-extended. A write ignores the other
bits.

=========  ======  ==============  ============================================================
Register   Bits    Field           Meaning
=========  ======  ==============  ============================================================
TABLE      [7:0]   correction      signed correction in fine steps, on lane ``ahb_haddr[1:0]``
CTRL       [0]     BYPASS          1 for a correction of 0 and no table reads
STATUS     [0]     TABLES_READY    reads the same as BYPASS
XSEL       [3:0]   SEL             aggressor channel of the slot
XSEL       [4]     EN              1 to enable the slot
EDGE       [5:0]   EDGE            window edge in coarse steps, signed
DESKEW     [8:0]   DESKEW          deskew in fine steps, unsigned
WEIGHT     [5:0]   WEIGHT          weight in fine steps, signed
=========  ======  ==============  ============================================================

TABLES_READY has no state of its own. The tables may be accessed when
it is 1, and the specification, section 4, shows why a set BYPASS already
guarantees that no pipeline read is left. SEL, EN and CTRL are held at the top.
EDGE, WEIGHT and DESKEW are held in the partition of channel c and reached
through its ``cfg_*`` port.

-------------------------
4 Transfers and responses
-------------------------

The slave samples an address phase at a ``clk_fab`` edge with ``ahb_hsel`` and
``ahb_hready`` both 1, and it performs one transfer at a time. The responses to
each value of HTRANS are listed below.

==========  ========================================================
HTRANS      Response
==========  ========================================================
00 IDLE     OKAY without wait states, nothing performed
01 BUSY     OKAY without wait states, nothing performed
10 NONSEQ   decoded as a transfer
11 SEQ      decoded as a transfer, exactly as NONSEQ
==========  ========================================================

A transfer with ``ahb_hsel`` 0 is answered like IDLE. Every HBURST value
(SINGLE, INCR, WRAP4, INCR4, WRAP8, INCR8, WRAP16 and INCR16) is ignored, so each
beat of a burst is decoded as a single transfer at its own address with its own
response. HPROT is ignored. The responses to each value of HSIZE are listed
below.

============  ===================  ===========================================
HSIZE         Table region         Configuration region (0x2000 to 0xFFFF)
              (0x0000 to 0x1FFF)
============  ===================  ===========================================
000 byte      accepted             ERROR
001 halfword  ERROR                ERROR
010 word      ERROR                accepted when ``ahb_haddr[1:0]`` is 0,
                                   ERROR otherwise
011 to 111    ERROR                ERROR
============  ===================  ===========================================

An accepted transfer is then answered as listed below. A row applies when no
row above it does. An address is not in the map when it lies in a gap of the
configuration region or names a slot j >= A or a window edge k = 7.

=====================================================  ========================================
Case                                                   Response
=====================================================  ========================================
address not in the map                                 ERROR, nothing performed
write to STATUS                                        ERROR, nothing performed
vector domain in reset, as seen by the fabric side     ERROR, nothing performed (section 6)
table access while BYPASS is 0                         ERROR after the handshake, no SRAM
                                                       access
any other transfer                                     OKAY, performed once
=====================================================  ========================================

ERROR is the two-cycle response, with ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1
and then both 1. The HSIZE errors and the first three cases above are decided
by the fabric side, without a request to the vector domain and without wait
states. Every other transfer crosses to the vector domain and gets wait states
(``ahb_hreadyout`` 0, ``ahb_hresp`` 0) until the handshake completes. Their
number depends on the phase of the two clocks. A table access with BYPASS 0 is
refused by the vector side, so its ERROR follows these wait states.

Write data are taken from ``ahb_hwdata`` in the data phase. A table byte is
written from lane ``ahb_haddr[1:0]`` (bits 8a+7 to 8a for a = ``ahb_haddr[1:0]``),
and a table read returns the byte on that lane with the other lanes 0. A
register is written from the low bits of the word and read back in them.

------------------------
5 Outputs in every cycle
------------------------

The outputs follow the rules below in every cycle, in reset as well.

==========================================  ======================================================
Output                                      Rule
==========================================  ======================================================
``vnr_valid[2c+1]``                         1 only when ``vnr_valid[2c]`` is 1
``vnr_pol``, ``vnr_coarse``, ``vnr_fine``   0 for every slot whose valid bit is 0
``out_*`` of a partition                    as for ``vnr_*``, by local slot
``ahb_hresp``                               1 only in the two cycles of an ERROR response
``ahb_hrdata``                              0 except in the last cycle (``ahb_hreadyout`` 1) of
                                            the data phase of an OKAY read
``ahb_hreadyout``                           0 only in wait states and in the first cycle of an
                                            ERROR response
``tab_ren``                                 0 for an invalid event and for an event with
                                            ``use_table`` 0
``scan_out``                                equal to ``scan_in`` in the RTL in every mode, and
                                            the last flop of each chain in the stitched netlist
==========================================  ======================================================

During the first cycle after a reset is asserted, an output driven by a
register without an asynchronous reset (``vnr_*`` and ``tab_ren``) can still hold
what the assertion edge loaded. Every output has the reset value of sections 1
and 2 from the next edge on.

---------------------
6 Resets at the ports
---------------------

Events in the pipeline when ``rst_vec_n`` is asserted are lost, and every slot
is either a whole edge or invalid. Events presented while ``rst_vec_n`` is low
are ignored. The first event accepted is the one presented in the first cycle
with ``rst_vec_n`` high, and it leaves like any other event.

The fabric side takes the vector domain as in reset from the assertion of
``rst_vec_n`` until two ``clk_fab`` edges after its release. A transfer whose
address phase is sampled while ``rst_vec_n`` is low, or at one of the first two
``clk_fab`` edges after the release, is answered with ERROR without wait states.
One sampled at the third edge may still be answered with ERROR when the first
synchronizer stage misses the release, and one sampled later is accepted. After
a fabric reset, the first transfer accepted is the one whose address phase is
sampled at the first ``clk_fab`` edge with ``rst_fab_n`` high.

A reset may be asserted in any phase of a transfer between the clocks. The
phases are req rising (the fabric side has raised ``req``), performing (the
vector side has seen ``req`` and is performing the transfer), ack up, req falling
(the fabric side has completed the AHB transfer) and ack falling. The outcome of
``rst_vec_n`` alone in each phase is listed below.

====================  =====================================================  ===================================
Phase                 Outcome                                                Master sees
====================  =====================================================  ===================================
req rising            request synchronizer cleared, transfer not             ERROR
                      performed, fabric side drops ``req``
performing            a register write is done or not, and the register is   ERROR
                      then reset. A table write is stored whole at its
                      own entry or not at all, because the port-0 select
                      is 0 from the first edge in reset while the address
                      and data hold. A read is abandoned.
ack up                transfer performed, ``ack`` cleared                    OKAY with the correct response if
                                                                             the fabric side sees ``ack``
                                                                             first, ERROR otherwise
req falling           transfer already answered, ``ack`` cleared             nothing for this transfer
ack falling           nothing left to do                                     nothing for this transfer
====================  =====================================================  ===================================

The outcome of ``rst_fab_n`` alone in each phase is listed below. The master
is in reset as well, because ``rst_fab_n`` is HRESETn, so it sees no response.
The held request fields keep their value through the reset, so the vector side
never takes a mixture of two requests.

====================  ====================================================================
Phase                 Outcome
====================  ====================================================================
req rising            ``req`` cleared. The transfer is performed once if the vector side
                      caught ``req``, and not at all otherwise.
performing            transfer performed once. The vector side raises ``ack``, sees
                      ``req`` low and drops ``ack``.
ack up                transfer performed. The vector side drops ``ack`` when it sees
                      ``req`` low.
req falling           transfer complete. The vector side drops ``ack``.
ack falling           nothing left to do
====================  ====================================================================

With both resets asserted together, ``req`` and ``ack`` are both cleared, and a
transfer is performed once or not at all, as in the tables above. At the
minimum lengths of the specification, section 6.3, no transfer is performed a
second time and no stale acknowledge completes a later transfer.

--------------------
7 Requests that meet
--------------------

7.1 Table access and pipeline reads
===================================

An AHB table access and a pipeline read never meet on port 0. A table access
is performed only when the engine finds BYPASS set, and a set BYPASS that it
finds has been set for at least four ``clk_vec`` cycles, by which time no event
in flight uses a table (specification, section 4).

7.2 Port-0 write and port-1 read of one entry
=============================================

The macro returns undefined data on port 1 when port 0 writes the same entry in
the same cycle. This never happens, because port 1 is selected only by
``tab_ren`` of an odd channel, which is 0 for every event while BYPASS is set,
and table writes are made only then.

7.3 Configuration writes and events in flight
=============================================

Each configuration register is read by one stage (specification, section 3). A
write that the vector side performs at edge E is used by every event whose
reading edge comes after E. Edge E is not visible at the ports. An event
presented in or after the cycle in which the write's OKAY response ends uses the
new value, and an event whose reading edge comes before the ``clk_fab`` edge
that ends the first cycle of the write's data phase uses the old one. An event
between the two uses one or the other, register by register. Setting BYPASS
first avoids mixed corrections while several weights, edges or selects are
changed, and DESKEW still applies during that time.

7.4 BYPASS in traffic
=====================

BYPASS is sampled by each event at edge n+3. Every event that samples 1 takes
a correction of 0 and makes no table read, and every event that samples 0 reads
its table. An event never mixes the two.

7.5 Successive transfers
========================

Transfers are performed in the order in which their address phases are sampled,
one at a time. A read after a write to the same entry or register returns the
written value, unless a vector reset lies between them.

7.6 Carried edge and the period's own edge
==========================================

When both are present, the carried edge takes slot 2c and the period's own edge
slot 2c+1. From release 1.1 the own edge leaves at its own time or 8 fine steps
after the carried edge, whichever is later, so the pin timing verniers take
both. Release 2.2 applies the same rule with 12 fine steps in place of 8. A
carried edge at 127 and an own edge at 135 then leave at 127 and 139, and an own
edge at 139 or later keeps its time. Because a carried edge is at most 765, a
moved edge is at most 777 and stays in its period. The 100 MHz grade, release
3.2, applies the rule with 15 fine steps (146.5 ps at 10.0 ns), and a moved edge
is then at most 780. Release 1.0 raised an own edge that would come earlier to
the carried edge's time, and emitted two edges at the same time, the carried one
first.

7.7 Scan output in the RTL
==========================

In the RTL every ``scan_out`` bit equals its ``scan_in`` bit in every cycle and
mode, because the chains are stitched in layout.
