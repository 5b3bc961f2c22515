# ---------------------------------------------------------------
# xtc_top_shift.sdc   Top level constraints, scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

# The tester drives both clocks in phase from one source while scanning, so
# paths between them are timed as single-cycle paths and need no exception.
create_clock -name clk_vec -period 50.0 [get_ports clk_vec]
create_clock -name clk_fab -period 50.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ===============================================================
# Mode
# ===============================================================

# Every SRAM is deselected and returns its port inputs as read data.
set_case_analysis 1 [get_ports test_mode]

# scan_en has no case analysis, so this mode times both the shift and the
# capture cycle.

# ===============================================================
# On-chip variation
# ===============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, which stands in at every corner, so it
# takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# ===============================================================
# Transition limit
# ===============================================================

# Broadcast nets of the crossbar cross the die, and near the cells' own
# 1.5 ns limit they turn slow at the slow corner, so the design is held to
# 1.0 ns. The SRAM view limits addr and wmask to 0.04 ns, which no cell
# meets there. The flow reads a copy of the view that limits them to 0.5 ns,
# the view's default for its other pins.
set_max_transition 1.0 [current_design]

# ===============================================================
# Port drivers and loads
# ===============================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_vec clk_fab}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports vnr_*]

# ===============================================================
# Port budgets
# ===============================================================

# Port delays count from the mean clock arrival at the registers. Once the
# tree is built, each delay takes the register nearest that mean as its
# reference pin, so this file is read again after clock tree synthesis.
source /opt/signoff/sdc.tcl

# ===============================================================
# Sequencer and verniers, clk_vec
# ===============================================================

set vector [at_mean_arrival clk_vec]

set_input_delay  {*}$vector -max 5.0  [get_ports seq_*]
set_input_delay  {*}$vector -min 0.0  [get_ports seq_*]
set_output_delay {*}$vector -max 6.25 [get_ports vnr_*]
set_output_delay {*}$vector -min 0.0  [get_ports vnr_*]

# The reset controller releases rst_vec_n from a register on clk_vec. Its
# short outside delay leaves the top time to spread the reset over the die
# to every partition and register within the cycle.
set_input_delay  {*}$vector -max 2.5  [get_ports rst_vec_n]
set_input_delay  {*}$vector -min 0.0  [get_ports rst_vec_n]

# ===============================================================
# AHB-Lite, clk_fab
# ===============================================================

set fabric [at_mean_arrival clk_fab]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

set_input_delay  {*}$fabric -max 9.0 [get_ports rst_fab_n]
set_input_delay  {*}$fabric -min 0.0 [get_ports rst_fab_n]
set_input_delay  {*}$fabric -max 9.0 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# ===============================================================
# Scan ports
# ===============================================================

set vector_chains [get_ports {scan_in[14:0]}]
set vector_ends   [get_ports {scan_out[14:0]}]

set_input_delay  {*}$vector -max 20.0 $vector_chains
set_input_delay  {*}$vector -min 0.0  $vector_chains
set_output_delay {*}$vector -max 20.0 $vector_ends
set_output_delay {*}$vector -min 0.0  $vector_ends
set_input_delay  {*}$fabric -max 20.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0  [get_ports {scan_out[15]}]

# scan_en reaches the scan flops and clock gates of both domains. Both
# delays are added, so that the file can be read again once the tree is
# built without one clock's delay replacing the other's.
set_input_delay  {*}$vector -max 20.0 [get_ports scan_en] -add_delay
set_input_delay  {*}$vector -min 0.0  [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric -max 20.0 [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric -min 0.0  [get_ports scan_en] -add_delay
