========================
r07 Top routed (xtc_top)
========================

The top was carried from placement through scan stitching, the drawn
``clk_vec`` H-tree, the trees of its own sinks, routing and the GDS merge,
with the partition of run r05. The whole flow takes about two minutes,
and a whole sign-off run about fifteen.

Four causes were found and fixed on the way.

* With 140 um crossbar bands, global routing found 18% of the die over
  capacity, up to 158% where the spine meets the bands. The bands are
  200 um tall, and the die is 2,281.6 x 1,974.7 um, inside the planned
  2,010 um.
* The placer packed the crossbar's select logic into the spine between the
  SRAM blocks, whose tracks the north-south buses need. A soft blockage
  keeps it in the bands.
* The drawn H-tree wires are held as special wires while the router runs,
  with 1.5 um kept clear beside them. That cut the tap arrival at ss from
  2.28 ns to 2.04 ns.
* The sign-off antenna check read one met2 wire into ``u_quad2/tab_rdata[2]``
  at a ratio of 405 (limit 400) that the router's own check passed. The
  flow now reads a copy of the partition LEF that states the gate area on
  every layer, and repairs it.

The routed slack is given below, from the flow's own extracted timing and
from the sign-off run. Paths through the SRAMs are estimates.

=====  ======  ===================  ===================
Mode   Corner  Setup (ns)           Hold (ns)
=====  ======  ===================  ===================
func   ss      +0.656 (+0.599)      +0.366 (+0.359)
func   ff      +2.746 (+2.740)      +0.111 (+0.115)
shift  ss      +15.38 (+15.46)      +0.366 (+0.359)
shift  ff      +24.71 (+24.68)      +0.111 (+0.115)
=====  ======  ===================  ===================

The project's own checks on this layout gave the figures below.

.. code-block:: text

   PASS flat_timing_func_ss setup +0.657 ns, hold +0.370 ns
   PASS flat_timing_func_ff setup +2.746 ns, hold +0.113 ns
   tap arrivals                 0.001 ns apart  within 0.15 ns   pass
   insertion delay              3.961 ns        at most 6.0 ns   pass
   skew across the block        0.258 ns        at most 0.7 ns   pass
   hold buffers, top            1.42 %          under 8 %        pass
   plain channel                31.3 um         at most 30 um    FAIL
   PASS scan_shift 19/19 chains intact

Global routing ended without overflow, and the router, DRC, LVS and antenna
checks found nothing. Insertion is 3.96 ns at ss, inside the 6.0 ns limit
but over the planned 3.5 ns, because each H-tree stage drives about 0.2 pF
of long wire. The plain channel fails at the die edge beside each
partition's outer short edge (run r08).
