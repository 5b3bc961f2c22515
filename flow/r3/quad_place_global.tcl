# ---------------------------------------------------------------
# quad_place_global.tcl   Global placement with spare groups
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/4_pdn.odb
source $::env(FLOW_COMMON)/open.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/5_1_global.rpt

# ===============================================================
# Spare cells
# ===============================================================

# The grid groups cover the core above the band along the pin edge that
# the stage groups serve, and the spare report checks that every register
# of the partition lies within the reach. The timer of this session does
# not see the new cells, so the slack is reported before they are made.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set spare_regions [list [list \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + $spare_stage_band}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]]
source flow/r3/spares.tcl

write_db $::env(RESULTS_DIR)/5_1_global.odb
