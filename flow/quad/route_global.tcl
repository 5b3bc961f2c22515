# ---------------------------------------------------------------
# route_global.tcl   Global route, repair and antenna diodes
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_1_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Global route
# ===============================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

global_route -verbose -congestion_report_file $reports/6_2_congestion.rpt
estimate_parasitics -global_routing

# ===============================================================
# Repair on global routes
# ===============================================================

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

set names_before_hold [instance_names]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
count_hold_cells $names_before_hold

detailed_placement
global_route -end_incremental

# ===============================================================
# Antennas
# ===============================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/6_2_antennas.rpt
estimate_parasitics -global_routing

# ===============================================================
# Results
# ===============================================================

report_corners $reports/6_2_groute_timing.rpt

set summary [stage_summary]
set report  [open $reports/6_2_groute.rpt w]
puts $report $summary
close $report

write_db $::env(RESULTS_DIR)/6_2_groute.odb
