# ---------------------------------------------------------------
# pdn.tcl   Partition rails and met4 straps
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/3_scan.odb
source $::env(FLOW_COMMON)/open.tcl

# ===============================================================
# Supply connections
# ===============================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

# ===============================================================
# Grid
# ===============================================================

# Rails on met1 and straps on met4, which also carry the supply pins. The
# top reaches the straps from its met5 grid, so nothing here goes above met4.
set_voltage_domain -power $power_net -ground $ground_net
define_pdn_grid -name core -pins $supply_pin_layer

add_pdn_stripe -grid core -layer $rail_layer  -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

pdngen

check_power_grid -net $power_net  -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $::env(RESULTS_DIR)/4_pdn.odb
