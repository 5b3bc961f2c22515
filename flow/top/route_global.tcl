# ---------------------------------------------------------------
# route_global.tcl   Global route, repair and antenna diodes
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_3_shift.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] drawn_nets.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Global route
# ===============================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

hold_drawn_nets
global_route -verbose -congestion_report_file $reports/6_4_congestion.rpt
estimate_parasitics -global_routing

# ===============================================================
# Repair on global routes
# ===============================================================

global_route -start_incremental

# Nets that detailed routing detours came out with slews up to a quarter
# above their estimates, so slews and loads keep 30% of their limits in
# hand.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

set names_before_hold [instance_names]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
count_hold_cells $names_before_hold

# Hold cells drive their wires too.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

detailed_placement
global_route -end_incremental

# ===============================================================
# Antennas
# ===============================================================

# The repair puts repeaters on some long nets, which are held to the
# limits again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
global_route -end_incremental

check_antennas -report_file $reports/6_4_antennas.rpt
estimate_parasitics -global_routing

# ===============================================================
# Results
# ===============================================================

report_corners $reports/6_4_groute_timing.rpt

set summary [stage_summary]
set report  [open $reports/6_4_groute.rpt w]
puts $report $summary
close $report

release_drawn_nets
write_db $::env(RESULTS_DIR)/6_4_groute.odb
