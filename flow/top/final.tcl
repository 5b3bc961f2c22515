# ---------------------------------------------------------------
# final.tcl   Filler cells and the final layout
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_6_eco.odb
if {[info exists ::env(FILL_INPUT)]} {
    set input $::env(FILL_INPUT)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Fill
# ===============================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ===============================================================
# Results
# ===============================================================

set summary [stage_summary]
set report  [open $reports/6_final.rpt w]
puts $report $summary
close $report

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
