# ---------------------------------------------------------------
# xtc_quad_r3_shift.sdc   Release 3.0 partition, scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clock clk_vec
# ===============================================================

create_clock -name clk_vec -period 50.000 [get_ports clk_vec]
set_clock_uncertainty -setup 0.350 [get_clocks clk_vec]
set_clock_uncertainty -hold  0.050 [get_clocks clk_vec]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===============================================================
# Mode
# ===============================================================

# Test mode is held on. scan_en is left free, so that shift (scan_en 1) and
# capture (scan_en 0) paths are both timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

# ===============================================================
# Port drivers and loads
# ===============================================================

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk_vec]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $data_inputs
set_load 0.010 [all_outputs]

# ===============================================================
# Port budgets against the mean clock arrival
# ===============================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_vec]

# Scan: the top's scan pins allow 20 ns, plus its wire across the die
set_input_delay  {*}$outside -max 25.000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.000  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 25.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000  [get_ports {scan_out[*]}]

# Capture paths keep the budgets of functional mode (see the release 3.0 functional constraints)
set_input_delay  {*}$outside -max 3.000 [get_ports {vic_valid[*] vic_pol[*] vic_coarse[*] vic_fine[*]}]
set_input_delay  {*}$outside -min 0.200 [get_ports {vic_valid[*] vic_pol[*] vic_coarse[*] vic_fine[*]}]
set_input_delay  {*}$outside -max 1.350 [get_ports {agg_valid[*] agg_pol[*] agg_coarse[*]}]
set_input_delay  {*}$outside -min 0.200 [get_ports {agg_valid[*] agg_pol[*] agg_coarse[*]}]
set_output_delay {*}$outside -max 4.000 [get_ports {tab_ren[*] tab_addr[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {tab_ren[*] tab_addr[*]}]
set_input_delay  {*}$outside -max 4.000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_bypass}]
set_input_delay  {*}$outside -min 0.200 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_bypass}]
set_output_delay {*}$outside -max 7.500 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -max 6.000 [get_ports {out_valid[*] out_pol[*] out_coarse[*] out_fine[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {out_valid[*] out_pol[*] out_coarse[*] out_fine[*]}]
set_input_delay  {*}$outside -max 6.000 [get_ports rst_vec_n]
set_input_delay  {*}$outside -min 0.200 [get_ports rst_vec_n]

# Table read data: in test mode the top's table wrapper returns a function
# of the address at once, so it comes back early and may change soon after
# the edge; half the period is left to the top, as in functional mode.
set_input_delay  {*}$outside -max 25.000 [get_ports {tab_rdata[*]}]
set_input_delay  {*}$outside -min 0.200  [get_ports {tab_rdata[*]}]
