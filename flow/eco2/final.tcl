# ---------------------------------------------------------------
# final.tcl   Spliced ECO 2 layout checked and written
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(ECO_SPLICED_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SETUP)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_COMMON)/eco_changes.tcl

# ===============================================================
# Checks
# ===============================================================

set drc_report $reports/7_final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set violations [route_violations $drc_report]

set antennas [check_antennas -report_file $reports/7_final_antennas.rpt]
check_placement -verbose

set report [open $reports/7_final.rpt w]
puts $report [format "%-24s %12d" "cells"              [llength [$block getInsts]]]
puts $report [format "%-24s %12d" "nets"               [llength [$block getNets]]]
puts $report [format "%-24s %12d" "router violations"  $violations]
puts $report [format "%-24s %12d" "antenna violations" $antennas]
close $report

# ===============================================================
# Results
# ===============================================================

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
