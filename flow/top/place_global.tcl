# ---------------------------------------------------------------
# place_global.tcl   Timing-driven global placement of the top
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/4_2_pins.odb
source $::env(FLOW_COMMON)/open.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/5_1_global.rpt

write_db $::env(RESULTS_DIR)/5_1_global.odb
