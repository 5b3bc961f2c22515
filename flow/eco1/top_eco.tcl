# ---------------------------------------------------------------
# top_eco.tcl   Top of release 1.0 with the patched partition
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top open_corners.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl

set reports $::env(REPORTS_DIR)

# ===============================================================
# Extracted timing with the patched views
# ===============================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_final_$corner.spef
}
set figures [eco_figures]

# A repair round is needed only where the new views leave a violation.
# None is written here, so such a case stops the stage.
if {[violations_left $figures] || [dict get $figures "antenna violations"] > 0} {
    write_eco_report $reports/7_top_eco.rpt $figures $figures [list "violations left: a repair round is needed"]
    error "the release 1.0 top has violations with the patched partition's views"
}
write_eco_report $reports/7_top_eco.rpt $figures $figures [list \
    "no violation with the patched partition's views" \
    "" \
    "nothing to repair: the release 1.0 layout is written unchanged"]

# ===============================================================
# Results
# ===============================================================

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
