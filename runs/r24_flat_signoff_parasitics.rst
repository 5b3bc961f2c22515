=====================================================
r24 Flat timing on the sign-off parasitics (fd087d7)
=====================================================

1 Cause
=======

The specification completes the block when it signs off flat at both
corners on the extracted parasitics of both levels. Up to run r22, the flat
timing of both releases and the top's hand-off Liberty views read the flow's
own extraction (``6_final_slow.spef`` and ``6_final_fast.spef`` of each
level). That extraction lacks the kit's via cut resistances, which the
sign-off command sets before it extracts (mcon 9.3, via 4.5, via2 3.41, via3
3.41 and via4 0.38 ohm). The flat figures therefore did not rest on the
parasitics that were signed off. On the same extraction, the first hand-off
timing of release 1.0 missed the top's sign-off by up to 0.113 ns in setup
at ss (run r22). The hand-off manifest of release 1.1 also named release
1.0's scripts for the layouts and netlists that ECO 1 wrote.

2 Fix
=====

The flat timing of every mode and corner now reads each level's SPEF from
its sign-off run (``build/signoff/CONFIG/parasitics/ss_100C_1v60.spef`` and
``ff_n40C_1v95.spef``). ``OWN_QUAD_CONFIG`` and ``OWN_TOP_CONFIG`` name the
runs beside the folders of a release, so a later release is checked by
naming its folders and configurations. A missing SPEF fails the session.

The hand-off Liberty views of both levels are written by
``flow/common/handoff_view.tcl`` on the level's sign-off SPEF of the corner,
one corner a session, into ``LEVEL/handoff/``. The top's views read the
partition's hand-off view of the same corner. The partition views in the
level folders, which the top flow and the top's sign-off read, are not
touched, and the SHA-256 of every final DEF, database, GDS, netlist and
flow view of both releases was the same after the run as before it. The
release 1.1 GDS files, stamped with the time of 19e1c9a, give the checksums
of run r22.

The hand-off views move the top's setup slack, so the hand-off timing is
now compared with a timing run of the sign-off command on the same layout
with the hand-off views (``signoff run signoff/xtc_top_eco1.toml --only
timing -D partition_views=build/eco1/xtc_quad/handoff``). ``HANDOFF_RELEASE``
sets the stage text of the manifest for each release.

The checks below ran on 2026-12-23 at commit fd087d7 with ``THREADS=4``, on
the layouts of run r22, which were not built again.

3 Flat timing
=============

The flat slacks of ``make own-checks`` and ``make eco1-own-checks`` before
(flow's extraction, as in run r22) and after (sign-off parasitics) are
listed below in ns. Every session passed, with a TNS of 0.

Release 1.0 (``xtc_quad``, ``xtc_top``):

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   ss      +0.431        +0.461       +0.492       +0.472
func   ff      +2.584        +2.566       +0.153       +0.146
shift  ss      +18.188       +18.503      +0.492       +0.472
shift  ff      +25.667       +25.719      +0.153       +0.144
=====  ======  ============  ===========  ===========  ==========

Release 1.1 (``xtc_quad_eco1``, ``xtc_top_eco1``):

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   ss      +0.431        +0.460       +0.492       +0.472
func   ff      +2.584        +2.566       +0.153       +0.146
shift  ss      +18.188       +18.503      +0.492       +0.472
shift  ff      +25.667       +25.719      +0.153       +0.144
=====  ======  ============  ===========  ===========  ==========

Hold falls by 20 ps at ss and by up to 9 ps at ff, and the worst setup slack
at func ss, on the ``rst_vec_n`` path into ``u_quad1``, rises by 30 ps. The
worst hold slack of the flat timing now
equals the top's sign-off figures (+0.472 at ss, +0.146 and +0.144 at ff).

.. code-block:: text

   PASS flat_timing_func_ss setup +0.460 ns (TNS 0.000), hold +0.472 ns (TNS 0.000), crossing setup +0.460 hold +0.944
   PASS flat_timing_func_ff setup +2.566 ns (TNS 0.000), hold +0.146 ns (TNS 0.000), crossing setup +4.356 hold +0.237
   PASS flat_timing_shift_ss setup +18.503 ns (TNS 0.000), hold +0.472 ns (TNS 0.000), crossing setup +18.503 hold +0.944
   PASS flat_timing_shift_ff setup +25.719 ns (TNS 0.000), hold +0.144 ns (TNS 0.000), crossing setup +25.719 hold +0.237

The clock targets come from the functional session at ss and moved as
listed below, the same in both releases.

===============================  ========  ========  ==============
Target                           Before    After     Limit
===============================  ========  ========  ==============
insertion delay                  4.111 ns  4.239 ns  at most 6.0 ns
skew within an instance          0.381 ns  0.424 ns  at most 0.5 ns
skew across the block            0.381 ns  0.424 ns  at most 0.7 ns
tap arrivals, spread             0.010 ns  0.023 ns  within 0.15 ns
===============================  ========  ========  ==============

Both own checks gave 7 of 7. Both broken-input runs refused all eight of
their cases, among them the thin parasitics, now cut from the sign-off SPEF,
and a sign-off folder without parasitics.

.. code-block:: text

   refused thin_parasitics: FAIL flat_timing_func_ss ... 5133 loaded drivers without parasitics, first u_quad0/_08204_/Y
   refused missing_parasitics: FAIL flat_timing_func_ff - missing build/eco1/own/bad/no_signoff/xtc_quad_eco1/parasitics/ff_n40C_1v95.spef, ...

4 Hand-off
==========

``make handoff`` wrote 33 files of release 1.1, and its SDC check passed and
refused its four broken inputs. The SDCs are byte for byte those written
before, although the top's now read the partition's hand-off views. The
first ``make handoff-timing`` on the new views still compared with the top's
own sign-off run, which uses the flow's partition views, and failed.

.. code-block:: text

   FAIL handoff_timing 3 of 10 figures off sign-off by more than 5 ps, worst shift ss setup: func ss setup +100.0 ps, shift ss setup +177.3 ps, shift ff setup +46.5 ps

The worst func path at ss is ``rst_vec_n`` into ``u_quad1``, whose required
time is 12.40 ns with the flow's view and 12.50 ns with the hand-off view.
Compared with the sign-off command's timing of the hand-off views, the folder
passes. The figures of the top's sign-off run (flow views), of the timing run
on the hand-off views and of the folder are listed below in ns.

======  ======  ======  ============  ===============  ========
Mode    Corner  Figure  Sign-off,     Sign-off,        Hand-off
                        flow views    hand-off views
======  ======  ======  ============  ===============  ========
func    ss      setup   0.3816        0.4815           0.4815
func    ss      hold    0.4719        0.4719           0.4719
func    ff      setup   2.5661        2.5661           2.5661
func    ff      hold    0.1456        0.1456           0.1456
shift   ss      setup   18.3483       18.5259          18.5256
shift   ss      hold    0.4719        0.4719           0.4719
shift   ff      setup   25.6754       25.7219          25.7219
shift   ff      hold    0.1439        0.1439           0.1439
======  ======  ======  ============  ===============  ========

.. code-block:: text

   SIGNOFF PARTIAL xtc_top_eco1 (not signed off): 8 passed; not run: lock, design, bench, ...
   PASS handoff_timing 10 of 10 figures within 5 ps of sign-off

``make handoff-timing-bad`` refused all five of its cases, the report of the
top's own sign-off run among them. The manifest now names the stages of
release 1.1, for example ``eco xtc_top eco1, flow/eco1/top_eco.tcl`` for the
top's netlist.

5 Not run or left open
======================

No whole sign-off run was made. The top's sign-off runs still time the
partitions by the flow's views, which lie 0.08 ns under flat timing in setup
at func ss, and the views on the sign-off parasitics lie 0.02 ns over it.
The cause of the second difference was not analysed. The tt views and the
partition's own views were not compared with anything.

Release 1.0's hand-off was not built. Its GDS stamps predate the last change
of ``tools/tools.mk`` (ef1f347), so ``make handoff HANDOFF_RELEASE=1.0`` would
stream both GDS files again. Its manifest arguments were read with
``make -n`` instead.
