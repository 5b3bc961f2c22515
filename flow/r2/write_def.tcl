# ---------------------------------------------------------------
# write_def.tcl   Routed layout as DEF for extraction
# ---------------------------------------------------------------

set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(EXTRACT_DB)]} {
    set database $::env(EXTRACT_DB)
}

read_db $database
# One DEF a corner, so that the corners can be extracted side by side.
write_def [file rootname $database].extract_$::env(EXTRACT_CORNER).def
