# ---------------------------------------------------------------
# place_detail.tcl   Port buffers, repair and legal placement
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_1_global.odb
source $::env(FLOW_COMMON)/open.tcl

# ===============================================================
# Buffers and repair
# ===============================================================

estimate_parasitics -placement
buffer_ports
repair_design

# ===============================================================
# Legal placement
# ===============================================================

# A tie cell that abuts some cells breaks the implant spacing rule, so it
# keeps a site free on each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement

# ===============================================================
# Timing
# ===============================================================

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.rpt
report_worst_slack -max  > $reports/5_place_summary.rpt
report_tns              >> $reports/5_place_summary.rpt
report_worst_slack -min >> $reports/5_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt

write_db  $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
