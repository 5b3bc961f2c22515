# ---------------------------------------------------------------
# timing_view.tcl   Liberty view of the partition at one corner
# ---------------------------------------------------------------

set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output.
read_liberty $::env([string toupper $corner]_LIB)
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)
