# ---------------------------------------------------------------
# quad_place_detail.tcl   Port buffers, repair and legal placement
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_2_stitch.odb
source $::env(FLOW_COMMON)/open.tcl

# ===============================================================
# Buffers and repair
# ===============================================================

estimate_parasitics -placement

# scan_en is held at 0 by case analysis in this mode, and a held net is
# neither buffered at the port nor repaired. The hold is lifted until its
# tree is built, as it is in shift mode.
unset_case_analysis [get_ports $scan_enable]

# Every port gets its own buffer, so the top sees one known pin load and
# drive whatever the partition does behind it.
buffer_ports
repair_design

set_case_analysis 0 [get_ports $scan_enable]

# The port buffers are the smallest that drive, and the aggressor inputs
# start the longest path of the partition, so setup is repaired here too.
# Logic and pin order stay as synthesized, for the equivalence proof.
repair_timing -setup -skip_pin_swap

# ===============================================================
# Legal placement
# ===============================================================

# conb_1 next to some cells breaks a poly rule, so it gets a site each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose

# ===============================================================
# Timing at the slow corner
# ===============================================================

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3                     >  $reports/5_place_timing.rpt
report_tns -digits 3                                  >> $reports/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 3    >> $reports/5_place_timing.rpt
report_checks -path_delay min -digits 3               >> $reports/5_place_timing.rpt
report_design_area                                    >  $reports/5_place_area.rpt
report_cell_usage                                     >> $reports/5_place_area.rpt

# ===============================================================
# Results
# ===============================================================

global_connect

write_db      $::env(RESULTS_DIR)/5_place.odb
write_def     $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
write_sdc     $::env(RESULTS_DIR)/5_place.sdc
