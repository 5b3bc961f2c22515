# ---------------------------------------------------------------
# extract.tcl   Parasitics of the final layout at one corner
# ---------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(RESULTS_DIR)/6_final_$::env(EXTRACT_CORNER).spef
