# ---------------------------------------------------------------
# xtc_quad_r3_func.sdc   Release 3.0 partition, functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clock clk_vec
# ===============================================================

create_clock -name clk_vec -period 10.000 [get_ports clk_vec]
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

# Functional mode holds the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Victims: top input register, then up to 1.1 mm of buffered wire
set_input_delay  {*}$outside -max 3.000 [get_ports {vic_valid[*] vic_pol[*] vic_coarse[*] vic_fine[*]}]
set_input_delay  {*}$outside -min 0.200 [get_ports {vic_valid[*] vic_pol[*] vic_coarse[*] vic_fine[*]}]

# Aggressors: crossbar register beside the pin edge, its clock-to-output and the boundary wire,
# and the lateness of the band's clock leaves against the mean
set_input_delay  {*}$outside -max 1.350 [get_ports {agg_valid[*] agg_pol[*] agg_coarse[*]}]
set_input_delay  {*}$outside -min 0.200 [get_ports {agg_valid[*] agg_pol[*] agg_coarse[*]}]

# Table address: the top keeps its port-0 select, the wire to the SRAM and its setup
set_output_delay {*}$outside -max 4.000 [get_ports {tab_ren[*] tab_addr[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {tab_ren[*] tab_addr[*]}]

# Table read data: SRAM read after the falling edge plus the return wire (typical-only SRAM view, an estimate)
set_input_delay  {*}$outside -max 7.250 [get_ports {tab_rdata[*]}]
set_input_delay  {*}$outside -min 5.000 [get_ports {tab_rdata[*]}]

# Configuration: engine registers in the west strip, up to 1.8 mm away
set_input_delay  {*}$outside -max 4.000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_bypass}]
set_input_delay  {*}$outside -min 0.200 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_bypass}]
set_output_delay {*}$outside -max 7.500 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {cfg_rdata[*]}]

# Corrected edges: the top output register sits at the south end of the spine
set_output_delay {*}$outside -max 6.000 [get_ports {out_valid[*] out_pol[*] out_coarse[*] out_fine[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {out_valid[*] out_pol[*] out_coarse[*] out_fine[*]}]

# Reset: asserted and released on a clock edge, then spread over the die by the top
set_input_delay  {*}$outside -max 6.000 [get_ports rst_vec_n]
set_input_delay  {*}$outside -min 0.200 [get_ports rst_vec_n]

# Scan chain ends: west-strip pins of the top, which takes 5.0 ns in and
# 6.25 ns out there, plus about 1.8 mm of buffered wire each way; out of
# the east partitions that wire takes 1.8 ns, and their registers are
# clocked 0.45 ns after the top's mean
set_input_delay  {*}$outside -max 6.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.200 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7.750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
