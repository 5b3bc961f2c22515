# ---------------------------------------------------------------
# pdn.tcl   Top supply grid over cells, SRAMs and partitions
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

# The SRAMs (vccd1, vssd1) and the partitions name their supplies apart
# from the cells, so their pins are found by type.
foreach name [list $table_master $partition_master] {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        switch [$mterm getSigType] {
            POWER   { add_global_connection -net $power_net  -inst_pattern .* -pin_pattern "^[$mterm getName]\$" }
            GROUND  { add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^[$mterm getName]\$" }
        }
    }
}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ===============================================================
# Standard cell grid
# ===============================================================

# Rails feed upright straps in the bands, spine and strips, and the top
# straps run east-west over everything, where the macros and partitions
# leave the top layer free.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe  -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe  -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# ===============================================================
# SRAMs and partitions
# ===============================================================

# Both carry their supplies upright on the strap layer: the SRAM as its
# ring, the partition as its straps. The top straps cross them and join
# them with vias.
define_pdn_grid -name tables -macro -cells $table_master -grid_over_boundary
add_pdn_connect -grid tables -layers [list $strap_layer $top_strap_layer]

define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

pdngen

# ===============================================================
# Checks
# ===============================================================

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(RESULTS_DIR)/4_1_pdn.odb
