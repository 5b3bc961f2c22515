# ---------------------------------------------------------------
# report_routed.tcl   Extracted timing of one mode and corner
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set mode   $::env(FLOW_MODE)
set corner $::env(REPORT_CORNER)

# One corner a session, as sign-off times them. The SRAM's typical view
# stands in at every corner.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_VIEW)
read_liberty $::env(PARTITION_VIEW)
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

source [file join [file dirname [info script]] clock_arrivals.tcl]

# ===============================================================
# Timing
# ===============================================================

set report [open $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt w]
puts $report [format "%-24s %10.3f ns" "setup WNS" [worst_slack -max]]
puts $report [format "%-24s %10.3f ns" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-24s %10.3f ns" "hold WNS"  [worst_slack -min]]
puts $report [format "%-24s %10.3f ns" "hold TNS"  [total_negative_slack -min]]
puts $report ""
if {$mode eq "func"} {
    report_clock_arrivals $report [list max $::env(PARTITION_VIEW) late min $::env(PARTITION_VIEW) early]
}
close $report

set file $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt
report_clock_latency -include_internal_latency -digits 3    >> $file
report_clock_skew -setup -digits 3                          >> $file
report_clock_skew -hold -digits 3                           >> $file
report_check_types -max_slew -max_capacitance -max_fanout \
    -violators -digits 3                                    >> $file
report_checks -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 3                     >> $file
report_checks -path_delay min -group_path_count 5 \
    -fields {slew cap fanout} -digits 3                     >> $file
