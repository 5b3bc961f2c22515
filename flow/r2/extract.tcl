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
read_def [file rootname $database].extract.def

# The cuts take the kit's resistance before extraction.
source $::env(RC_SETUP)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $spef
