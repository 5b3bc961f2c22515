# ---------------------------------------------------------------
# report_routed.tcl   Extracted timing of one mode and corner
# ---------------------------------------------------------------

set mode   $::env(FLOW_MODE)
set corner $::env(REPORT_CORNER)

read_liberty $::env([string toupper $corner]_LIB)
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics come first, as in sign-off, because each port budget counts
# from the register nearest the mean clock arrival, which the constraints
# pick on the wires read so far. Port loads set by the constraints count
# only from the next parasitics read, so the file is read again.
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef

# ===============================================================
# Timing
# ===============================================================

set report $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt

report_worst_slack -max -digits 3                           >  $report
report_tns -max -digits 3                                   >> $report
report_worst_slack -min -digits 3                           >> $report
report_tns -min -digits 3                                   >> $report
report_clock_latency -digits 3                              >> $report
report_clock_skew -setup -digits 3                          >> $report
report_clock_skew -hold -digits 3                           >> $report
report_check_types -max_slew -max_capacitance -max_fanout \
    -violators -digits 3                                    >> $report
report_checks -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 3                     >> $report
report_checks -path_delay min -group_path_count 5 \
    -fields {slew cap fanout} -digits 3                     >> $report
