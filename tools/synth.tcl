# ---------------------------------------------------------------
# synth.tcl   Synthesis of one level with gatesyn
# ---------------------------------------------------------------

set top      $env(DESIGN_NAME)
set results  $env(RESULTS_DIR)
set reports  $env(REPORTS_DIR)

set_thread_count $env(THREADS)

# ===============================================================
# Libraries
# ===============================================================

read_liberty $env(SLOW_LIB)
foreach lib $env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# Scan twins are swapped in after the floorplan, so synthesis maps only to
# plain flip-flops that have one, and builds no latch of its own.
set_dont_use [concat $env(DONT_USE_CELLS) {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}]

# ===============================================================
# Design rules and registers
# ===============================================================

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's RTL checks and the equivalence proof pair every
# register of the netlist with one of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $env(RESET_PORTS)

read_rtl -top $top {*}$env(RTL_FILES)

# ===============================================================
# Constraints and build
# ===============================================================

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

# A level may add constraints that hold during synthesis only, such as a
# false path over a scan feed-through that the layout replaces by chains.
# Without it, a path that misses the clock by far relaxes the whole clock.
if {[info exists env(SYNTH_SDC_EXTRA)]} {
    foreach extra $env(SYNTH_SDC_EXTRA) {
        read_sdc $extra
    }
}

synthesize -stages $results/1_synth.stages

# ===============================================================
# Results
# ===============================================================

write_netlist $results/1_synth.v
report_results           > $reports/1_synth_results.rpt
report_cell_usage -flat  > $reports/1_synth_cells.rpt
report_design_area       > $reports/1_synth_area.rpt
report_checks -path_count 5 > $reports/1_synth_checks.rpt
