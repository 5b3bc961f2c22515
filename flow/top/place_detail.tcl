# ---------------------------------------------------------------
# place_detail.tcl   Port buffers, repair and legal placement
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_2_stitch.odb
source $::env(FLOW_COMMON)/open.tcl

# ===============================================================
# Buffers and repair
# ===============================================================

estimate_parasitics -placement

# scan_en is held at 0 by case analysis in this mode, and a held net is
# neither buffered at the port nor repaired. The hold is lifted while its
# buffer tree is built, as shift mode leaves it free.
unset_case_analysis [get_ports $scan_enable]

buffer_ports
repair_design

set_case_analysis 0 [get_ports $scan_enable]

# Each input register bit drives both a partition's victim port and the
# crossbar's broadcast to both bands, so setup repair splits the victim
# branch off the broadcast tree here, before the clock tree is built.
repair_timing -setup -skip_pin_swap

# ===============================================================
# Legal placement
# ===============================================================

# A tie cell that abuts some cells breaks the implant spacing rule, so it
# keeps a site free on each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement

# ===============================================================
# Timing
# ===============================================================

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.rpt
report_worst_slack -max  > $reports/5_place_summary.rpt
report_tns              >> $reports/5_place_summary.rpt
report_worst_slack -min >> $reports/5_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt

write_db      $::env(RESULTS_DIR)/5_place.odb
write_def     $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
