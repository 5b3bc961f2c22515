===========================
r04 Top placement (xtc_top)
===========================

The top was floorplanned with the eight macros in two 2 x 2 blocks, the four
partitions mirrored around the spine, and placed with the partition's
routed views. The die is 2,281.6 x 1,855.0 um, since the partition came out
304.64 um high rather than the planned 390 um.

* A placement density of 0.55 left 650 overflowing edges at global route.
  At 0.35 that fell to 122. A partial blockage over the spine raised it to
  11,609 and was dropped.
* A 0.5 ns transition limit over the whole design cost about 16,000 buffers.
  The cells' own 1.5 ns left the crossbar's broadcast nets slow (-40.7 ns
  TNS after global route). The design is held to 1.0 ns.
* The partition wants ``rst_vec_n`` by 6.0 ns, so the top's outside delay on
  it is 2.5 ns.

The worst placed path (-0.044 ns) runs from the crossbar register to
``u_quad3/agg_coarse``, where a small flop drives a long wire. The next is
``response_rdata`` to ``ahb_hrdata`` (-0.02 ns) under the 12.5 ns crossing
bound and the 9.0 ns output delay. Hold (-0.25 ns) is on the ``rst_fab_n``
removal checks before any clock tree. Timing after a trial global route was
-0.68 ns, on the crossbar to partition paths and the SRAM read-back.
