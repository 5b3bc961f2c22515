# ---------------------------------------------------------------
# extract.tcl   Parasitics of a routed layout at one corner
# ---------------------------------------------------------------

# The final layout is taken unless the stage names another database and
# its SPEF.
set corner   $::env(EXTRACT_CORNER)
set database $::env(RESULTS_DIR)/6_final.odb
set spef     $::env(RESULTS_DIR)/6_final_$corner.spef
if {[info exists ::env(EXTRACT_DB)]} {
    set database $::env(EXTRACT_DB)
    set spef     $::env(EXTRACT_SPEF)
}

read_db $database

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $spef
