===============================================
r16 ECO stage after routing (xtc_quad, xtc_top)
===============================================

Both levels now repair the routed layout once more before fill, on its
extracted wires: ``6_4_eco.odb`` in the partition and ``6_6_eco.odb`` at the
top (commit 302e0b3). Until this run the last repair worked on global routes
with estimated wires, and a miss in the extracted timing after fill needed
the flow to be run again. Every stage ran with 4 threads. These runs used
the partition outline of run r06 and the top of run r09, before the
reshaping of runs r11 and r12.

The stage was first run on layouts built with repair turned down, in scratch
copies of the flow that were not committed, so that it had real misses to
repair. The partition was routed without its setup repair at placement,
without any design, setup or hold repair after it, and with a tree skew
bound of 0.6 ns. The top was routed without hold repair in its tree,
shift-mode and global-route stages, around the normal partition. The
figures are given below, from the stage's reports.

===============================  ====================  ====================
Figure                           Partition trial       Top trial
===============================  ====================  ====================
Setup WNS, ss                    -1.930 to +0.108 ns   +0.676 to +0.676 ns
Setup TNS, ss                    -55.596 to 0 ns       0 to 0 ns
Hold WNS, ss                     +0.325 to +0.324 ns   -0.695 to +0.596 ns
Hold WNS, ff                     +0.113 to +0.159 ns   -0.237 to +0.148 ns
Hold TNS, ss / ff                0 to 0 ns             -3.102 / -1.693 to 0
Max slew violations              70 to 0               0 to 0
Max capacitance violations       32 to 0               0 to 0
Antenna violations               0 to 0                0 to 0
Hold buffers added               42                    276
Repair buffers added             7                     0
Cells resized                    474                   120
Nets rerouted                    1,243                 708
Router violations left           0                     0
ECO stage time                   6.5 s                 11.8 s
===============================  ====================  ====================

The partition meets hold without any repair (its fast-corner hold was
+0.113 ns with none), so its trial shows setup and limit repair, and the top
trial shows hold repair. In both trials the final stage passed its
placement, grid, routing and antenna checks, and the routed timing reports
met setup and hold at both corners in both modes. The top's drawn
``clk_vec`` wires are held as special wires while the router runs, as in the
routing stages, and came out of the stage shape for shape as they went in.

Two causes were found and fixed on the way.

* The first trial left 2 slew and 2 load violations, by 0.020 ns and
  0.002 pF, on nets that the repair had changed and estimated. A second
  round on the new extracted wires still left one load 0.001 pF over. The
  ECO's design repair now keeps 10% of each limit in hand
  (``eco_limit_margin``), and a second round runs only while a limit or a
  slack is still broken. The trial then closed in one round.
* Run on the normal partition, the hold repair padded two endpoints that
  already met the 0.12 ns margin. Their buffers moved the partition's hold
  arcs by 1.6 ps, and the top, synthesized and placed against the new
  views, overflowed in global routing (26% of the die over capacity). Each
  repair now runs only where the extracted figures miss its margin.

The normal flow gave the figures below. The partition reports nothing to
repair, and its timing views and final DEF are the same bytes as a build of
the commit before the stage. The top's fast-corner hold of +0.111 ns was
under the 0.12 ns margin, so the stage repaired hold there.

===============================  ====================  ====================
Figure                           Partition             Top
===============================  ====================  ====================
Setup WNS, ss / ff               +0.652 / +3.229 ns    +0.660 / +2.747 ns
Hold WNS, ss before              +0.339 ns             +0.366 ns
Hold WNS, ss after               +0.339 ns             +0.517 ns
Hold WNS, ff before              +0.157 ns             +0.111 ns
Hold WNS, ff after               +0.157 ns             +0.152 ns
Slew, load, antenna violations   0, 0, 0               0, 0, 0
Hold buffers added               0                     111
Cells resized                    0                     26
Nets rerouted                    0                     236
Router violations left           0                     0
Hold share of cell area          0.00%                 1.56%
ECO stage time                   1.3 s                 8.7 s
===============================  ====================  ====================

The last lines of the top's report of the normal run are given below.

.. code-block:: text

   repair rounds                       1
   hold buffers added                111
   repair buffers added                0
   diodes added                        0
   cells removed                       0
   cells resized                      26
   cells moved                         0
   nets rerouted                     236
   router violations                   0
   repairs run                      hold

   repaired

Extraction of a routed layout takes about 1.4 s a corner in the partition
and 3 s at the top. The sign-off command's slack, electrical, placement,
antenna and routing checks passed on the repaired top, with setup +0.599 ns
at ss and hold +0.155 ns (func) and +0.150 ns (shift) at ff, against
+0.115 ns in run r09.

The whole sign-off command was not run on either level, so DRC, LVS,
equivalence, IR drop and the project's own checks, flat timing among them,
are unchecked on the repaired top. The stage times the functional
constraints with ``scan_en`` free, as the routing stages do, and repairs no
shift-mode hold of its own. No trial had antenna violations, so the stage's
own antenna repair has not run. Since the limit margin came in, no run has
needed a second round, and the outcome ``repair changed nothing`` has not
been seen. The top's flow moved far on a 1.6 ps change in the partition's
views, and that sensitivity is not addressed here.
