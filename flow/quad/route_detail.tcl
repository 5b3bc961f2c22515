# ---------------------------------------------------------------
# route_detail.tcl   Detailed route of signals and clock
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_2_groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Detailed route
# ===============================================================

detailed_route -output_drc $reports/6_3_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

check_antennas -report_file $reports/6_3_antennas.rpt

# ===============================================================
# Results
# ===============================================================

set summary [stage_summary]
set report  [open $reports/6_3_route.rpt w]
puts $report $summary
close $report

write_db $::env(RESULTS_DIR)/6_3_route.odb
