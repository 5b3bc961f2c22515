# ---------------------------------------------------------------
# settings.tcl   Partition floorplan, grid, scan and layout settings
# ---------------------------------------------------------------

# ===============================================================
# Floorplan
# ===============================================================

# The long edge matches the top's SRAM block and spine column. The height
# follows from the synthesized area, grown by scan twins (13%) and then by
# taps, port and fanout buffers, clock tree and hold buffers (15% more).
# The placed partition is held under the final target, since it still
# grows by the clock tree and hold buffers.
set core_width            988.08
set core_margin_x           5.52
set core_margin_y           5.44
set target_utilization      0.54
set area_growth             1.30
set utilization_ceiling     0.54

# ===============================================================
# Pins
# ===============================================================

# Every port lies on the south edge, which faces the die centre in R0.
set pin_edge              south
set pin_layers            {met2 met3}
set pin_layer             met2
set pin_pitch               1.84
set channel_slices          4
set channel_groups        {vic agg tab out}
set middle_west           {cfg_req cfg_write cfg_addr cfg_wdata cfg_rdata cfg_bypass rst_vec_n}
set middle_east           {test_mode scan_en scan_in scan_out}
set clock_port            clk_vec

# ===============================================================
# Taps and rows
# ===============================================================

set tap_distance           14.0

# ===============================================================
# Power grid
# ===============================================================

set power_net             VPWR
set ground_net            VGND
set rail_layer            met1
set rail_width              0.48
set strap_layer           met4
set strap_width             1.60
set strap_pitch            55.20
set strap_offset           27.60
set supply_pin_layer      met4


# ===============================================================
# Scan
# ===============================================================

set scan_chains             3
set scan_enable           scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_strip_rows         2
set scan_out_buffer       sky130_fd_sc_hd__buf_2
set sync_first_stage      {*_sync.first*}

# ===============================================================
# Placement
# ===============================================================

set place_density           0.60

# ===============================================================
# Clock tree
# ===============================================================

# The tree may take any buffer or inverter of the library. Held to the
# clock buffers, it reached the registers 0.18 ns later at the same skew.
set clock_root_buffer     sky130_fd_sc_hd__clkbuf_16

# ===============================================================
# Timing repair
# ===============================================================

set setup_margin            0.30
set hold_margin             0.12
set hold_area_ceiling       8.0

# ===============================================================
# Routing
# ===============================================================

set min_routing_layer     met1
set max_routing_layer     met4
set antenna_diode         sky130_fd_sc_hd__diode_2
set antenna_margin         30.0

# ===============================================================
# Views
# ===============================================================

set abstract_gate_area      0.06
