# ---------------------------------------------------------------
# route_detail.tcl   Detailed route around the drawn clock wires
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_4_groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] drawn_nets.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Detailed route
# ===============================================================

hold_drawn_nets
detailed_route -output_drc $reports/6_5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# ===============================================================
# Antennas
# ===============================================================

# The detailed wires differ from the global routes, and another checker
# read one of them just over the limit, so antennas are repaired again
# with the same margin on the detailed wires, which are routed again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $reports/6_5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
release_drawn_nets

check_antennas -report_file $reports/6_5_antennas.rpt

# ===============================================================
# Results
# ===============================================================

set summary [stage_summary]
set report  [open $reports/6_5_route.rpt w]
puts $report $summary
close $report

write_db $::env(RESULTS_DIR)/6_5_route.odb
