# ---------------------------------------------------------------
# xtc_top_r3_func.sdc   Release 3.0 top, functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk_vec -period 10.0 [get_ports clk_vec]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ===============================================================
# Mode
# ===============================================================

# The SRAMs follow their ports and return their own read data.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their data inputs, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# The first and last flop of each chain are functional registers, so the
# scan ports stay timed here, on the chain's clock and with the budget of
# that clock's functional ports.
set vector_chains [get_ports {scan_in[14:0]}]
set vector_ends   [get_ports {scan_out[14:0]}]

set_input_delay  {*}$vector -max 5.0  $vector_chains
set_input_delay  {*}$vector -min 0.0  $vector_chains
set_output_delay {*}$vector -max 6.25 $vector_ends
set_output_delay {*}$vector -min 0.0  $vector_ends
set_input_delay  {*}$fabric -max 9.0  [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 9.0  [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0  [get_ports {scan_out[15]}]

# ===============================================================
# Crossing between clk_vec and clk_fab
# ===============================================================

# clk_vec and clk_fab are asynchronous. Every path from clk_vec into clk_fab
# ends on a synchronizer or on a held field that is read two fabric periods
# after its request is seen, so it is bounded to one vector period instead.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_vec] -to [get_clocks clk_fab]
# The held read data are the only vector-domain source of HRDATA, which the
# slave's output gate drives. The port's 9.0 ns budget would leave 1.0 ns of
# the vector period inside the die, so these paths keep release 2.2's
# 12.5 ns, which holds the wire to the port to 3.5 ns.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_vec] -to [get_ports {ahb_hrdata[*]}]
# Every path from clk_fab into clk_vec ends on the request synchronizer or on
# a held field that is read two vector periods after its request is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_vec]
# Asynchronous clocks have no hold relation, and the bound above stays.
set_false_path -hold -from [get_clocks clk_vec] -to [get_clocks clk_fab]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_vec]
