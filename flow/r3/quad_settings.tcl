# ---------------------------------------------------------------
# quad_settings.tcl   Release 3.0 partition settings
# ---------------------------------------------------------------

# ===============================================================
# Floorplan
# ===============================================================

# The core is sized for the specification's 54% of the rows once routed,
# cells and taps counted. The growth factor is measured on release 3.0's
# routed partition with its spare pool (run r43): all cells 1.230 times
# the synthesized area, and taps 1.69% of the rows, so 1.270 at 54%
# (specification, section 13.6).
set target_utilization      0.54
set area_growth             1.270
set utilization_ceiling     0.545

# The long edge runs from the top's spine towards the die edge, 980.88 um
# away in release 2.0. At 950.88 um or more the plain channel left at the
# die edge is 30 um at most; at 975.36 um the partition would reach the
# top's core margin. The floorplan takes the tallest outline of whole row
# pairs whose core, at the target utilization, is at least the shorter
# length.
set outline_width_min     950.88
set outline_width_max     975.36
set core_margin_x           5.52

# Release 3.0 takes 55 row pairs where release 2.0 had 54, and a margin of
# one row above and below the core keeps the die at release 2.0's
# 304.64 um, so the top's stack of partitions, bands and SRAM blocks keeps
# its height. The length then follows from the area.
set core_margin_y           2.72
set core_row_pairs         55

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
# Each chain ends up to 300 um from its scan_out pin, so the buffer that
# drives that wire is a large one.
set scan_out_buffer       sky130_fd_sc_hd__buf_8
set sync_first_stage      {*_sync.first*}

# ===============================================================
# Placement
# ===============================================================

set place_density           0.60

# ===============================================================
# Spare cells
# ===============================================================

# Grid groups: every register within spare_reach of each type. They cover
# the core above the band of spare_stage_band um along the pin edge, where
# the stage groups stand; the spare report checks the reach of every
# register of the partition. Neither ECO used a grid spare, so each group
# holds one cell of every type, which the reach needs.
set spare_library         sky130_fd_sc_hd__
set spare_cells           {nand2_1 1 o21ai_1 1 nor2_1 1 a21oi_1 1 inv_1 1 xor2_1 1 xnor2_1 1 mux2_1 1 buf_2 1}
set spare_tie             conb_1
set spare_flop            sdfrtp_1

# The spare flops are kept from every repair once the tree is built, so
# that the pool holds the cells that its report and the specification name.
set spare_flops           {spare_*_sdfrtp_*}
set spare_reach           180.0
set spare_row_width        30.0
set spare_clock_port      clk_vec
set spare_scan_enable     scan_en

# Stage groups: one at the centre of each channel's output stage, whose
# ten slot 2v+1 time registers both ECOs rewrote. Each type covers this
# release's cone of those registers on the pool's types in its worst
# channel, scaled by ECO 2's reuse of old nets (273 spares for a cone of
# 308), plus one NAND2 and one OAI21 for spares that held wires shut in
# (specification, section 13.7). A tie cell starts each row and follows
# every twelve cells, so that each tie net stays short. In this order the
# rows break at a tie, which saves a tie a group.
set spare_stage_pattern   {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_reorder\.}
set spare_stage_cells     {nand2_1 26 nor2_1 11 a21oi_1 9 xor2_1 2 o21ai_1 22 xnor2_1 1 mux2_1 1 inv_1 11 buf_2 1}
set spare_stage_row_width  48.0
set spare_stage_tie_every  12
set spare_stage_band      100.0

# Spare inputs are tied again once the tree is built, alternately to the
# low and high outputs along each row and never two inputs of one cell to
# one net. A three-input cell then needs a second tie cell, so each grid
# group also takes one after its fifth gate. Tie nets keep to met1-met3,
# because a change in metal below met4 cannot lay a tie net on met4 anew,
# and its spares would leave the pool.
set spare_grid_tie_every      5
set spare_tie_nets        {spare_*_lo* spare_*_hi*}
set spare_tie_layers      met1-met3

# ===============================================================
# Clock tree
# ===============================================================

# The tree may take any buffer or inverter of the library. Held to the
# clock buffers, it reached the registers 0.18 ns later at the same skew.
set clock_root_buffer     sky130_fd_sc_hd__clkbuf_16

# ===============================================================
# Timing repair
# ===============================================================

set setup_margin            0.40
set hold_margin             0.12

# Setup repair gives the slack beyond its target back for area, which the
# spare cells need, and changes only the cells of failing paths: sizing
# every cell together took 1.3% of the area in this layout (run r37).
set setup_slack_for_area       1
set setup_repair_failing_only  1
set hold_area_ceiling       8.0

# The ECO after routing estimates the nets that it changes, and these came
# out up to 2% over a slew or load limit once extracted, so the ECO keeps
# 10% of each limit in hand.
set eco_limit_margin       10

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
