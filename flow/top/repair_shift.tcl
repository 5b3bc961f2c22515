# ---------------------------------------------------------------
# repair_shift.tcl   Hold repair of scan shift and capture paths
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_2_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Hold repair
# ===============================================================

# The tester drives both clocks in phase while it scans, so paths between
# them are timed here and nowhere else. So are the paths that test_mode
# opens through the SRAM wrappers.
estimate_parasitics -placement

set names_before_hold [instance_names]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
count_hold_cells $names_before_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ===============================================================
# Results
# ===============================================================

report_corners $reports/6_3_shift_timing.rpt

set summary [stage_summary]
set report  [open $reports/6_3_shift.rpt w]
puts $report $summary
close $report

write_db $::env(RESULTS_DIR)/6_3_shift.odb
