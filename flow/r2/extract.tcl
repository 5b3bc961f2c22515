# ---------------------------------------------------------------
# extract.tcl   Release 2.0 parasitics of a routed layout
# ---------------------------------------------------------------

set corner   $::env(EXTRACT_CORNER)
set database $::env(RESULTS_DIR)/6_final.odb
set spef     $::env(RESULTS_DIR)/6_final_$corner.spef
if {[info exists ::env(EXTRACT_DB)]} {
    set database $::env(EXTRACT_DB)
    set spef     $::env(EXTRACT_SPEF)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def [file rootname $database].extract_$corner.def

# The cuts take the kit's resistance before extraction.
source $::env(RC_SETUP)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $spef

# OpenROAD's antenna check, as sign-off runs it. It found a met3 side-area
# miss at an SRAM pin that the layout tool's check passed (run r31). On a
# routed layout the report feeds the repairs after the ECO; the final
# layout must have none.
set antennas [check_antennas -report_file [file rootname $spef].antenna.rpt]
if {![info exists ::env(EXTRACT_DB)] && $antennas > 0} {
    error "$antennas antenna violations in the final layout, see [file rootname $spef].antenna.rpt"
}
