===============================
r03 Partition routed (xtc_quad)
===============================

The partition was carried from placement through clock tree, global and
detailed routing, fill, GDS and its timing views, and the sign-off command
ran whole on it.

Three causes were found on the way and fixed before this run.

* Placement showed +1.34 ns with the platform's wire values, but extraction
  gave +0.68 ns. Estimates now use the maximum RC rules of the kit, which
  predicted +0.66 ns.
* Shift-mode hold on ``scan_in`` was missed, because repair ran in the
  functional mode with ``scan_en`` free, where ``scan_in`` arrives 0.2 ns
  after the edge. A second hold repair under the shift constraints raised
  the worst hold from +0.083 ns to +0.140 ns.
* The clock tree now takes any buffer or inverter, which cut insertion by
  0.18 ns at the same skew.

The sign-off slack is given below.

=====  ======  ==========  =========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  =========
func   ss      +1.076      +0.297
func   ff      +3.281      +0.158
shift  ss      +19.60      +0.297
shift  ff      +22.83      +0.140
=====  ======  ==========  =========

The clock tree has 73 buffers in 6 levels, 1.66 ns insertion at ss and
0.114 ns skew. Two hold cells take 0.01% of the cell area. Global routing
ended without overflow, and the router, the DRC deck and the antenna check
found nothing. LVS matched. Utilization is 52.2%, under the 54% target.

In that run the checks that need the testbench failed to build, because the
partition's configuration named no SRAM for the top's files, and the
structure check listed the unread ``test_mode`` input. Both were settled in
the configuration afterwards.
