# ---------------------------------------------------------------
# handoff_sdc.tcl   Standalone constraints of a closed layout
# ---------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics are read ahead of the constraints, because each port delay
# takes as its reference the register nearest the mean clock arrival, and
# that arrival must be the extracted one. They are sign-off's extraction of
# one corner, so the register is the one that sign-off picks there.
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(HANDOFF_SDC)
