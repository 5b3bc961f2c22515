# ---------------------------------------------------------------
# top_settings.tcl   Release 3.0 top settings
# ---------------------------------------------------------------

# ===============================================================
# Floorplan
# ===============================================================

# East to west the die holds a strip, an SRAM block, the spine, an SRAM
# block and a strip; north to south a partition, a crossbar band, the SRAM
# blocks, a band and a partition. Each width is derived in the
# specification's section on release 2.0.
set strip_width            30.0
set spine_width           180.0
set column_channel         40.0
set row_channel            26.0
set band_height           160.0
set core_margin_x           5.52
set core_margin_y           5.44

# ===============================================================
# Macros and partitions
# ===============================================================

set reset_buffer          sky130_fd_sc_hd__buf_16

set table_master          sky130_sram_1kbyte_1rw1r_8x1024_8
set table_pattern         {u_table(\d+)}
set partition_master      xtc_quad
set partition_pattern     {^u_quad(\d+)$}
set macro_halo              5.0

# Crossbar slots of the north band's partitions come first, and coarse
# fields are five bits a slot.
set slots_per_band         64
set coarse_bits             5

# Table m holds channel 2m on port 0 and channel 2m+1 on port 1, both of
# partition m/2. In R0 port 0 has its pins on the south and west edges and
# port 1 on the north and east edges. Each orientation turns port 0 towards
# the partition's band, and the inner column's also towards the spine, so
# that port 1 faces the middle channels or the outer strip.
#   table   side   column   row     orientation
set table_slots {
    0     {west   outer    north   R180}
    1     {west   inner    north   R180}
    2     {east   inner    north   MX}
    3     {east   outer    north   MX}
    4     {west   outer    south   MY}
    5     {west   inner    south   MY}
    6     {east   inner    south   R0}
    7     {east   outer    south   R0}
}

# A partition has all its pins on its south edge in R0, so each copy is
# turned until that edge faces the die centre. All four close on the spine.
#   quad    side   row     orientation
set partition_slots {
    0     {west   north   R0}
    1     {east   north   MY}
    2     {west   south   MX}
    3     {east   south   R180}
}

# ===============================================================
# Pins
# ===============================================================

# Sequencer events enter at the north end of the spine and corrected edges
# leave at its south end, so both pin rows stay within the spine. The west
# edge carries AHB-Lite, test and the scan chains. At 0.46 um the north
# row filled the middle 89 um of the north spine gap, which is closed to
# logic, and left 34.5 um beside u_quad0 with no cell (run r30); at
# 0.69 um it spans 134 um and leaves 15.2 um (run r31).
set edge_layers           {met2 met4}
set north_pitch             0.69
set south_pitch             0.46
set west_layer            met3
set west_pitch              1.36
set vector_clock_port     clk_vec
set fabric_clock_port     clk_fab

# ===============================================================
# Scan
# ===============================================================

# The partitions' chains pass through the top on scan bits 0 to 11. The
# top's own flops form three chains on clk_vec and one on clk_fab.
set scan_enable           scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_out_buffer       sky130_fd_sc_hd__buf_2
set sync_first_stage      {*_sync.first*}
set scan_strip_rows         8
#   clock       chains
set scan_chains {
    clk_vec     {12 13 14}
    clk_fab     {15}
}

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
set top_strap_layer       met5
set top_strap_width         1.60
set top_strap_pitch        27.20
set top_strap_offset       13.60

# ===============================================================
# Clock tree
# ===============================================================

# The clk_vec H-tree is drawn: trunk, legs and branches on the upper
# layers, each pin reached by a jog on met3 and a stack of vias. Routing
# keeps 1.5 um more than the spacing free beside its long wires, which
# takes much of the coupling off the longest clock nets of the die.
# A buffer whose place is taken by a tap cell moves along its row by up
# to its own width and a tap (9.7 um), so the jogs are 11 um: that keeps
# every jog over the jog layer's 1 um minimum wherever the taps fall.
set htree_buffer          sky130_fd_sc_hd__clkbuf_16
set htree_trunk_layer     met4
set htree_leg_layer       met5
set htree_branch_layer    met4
set htree_jog_layer       met3
set htree_jog              11.0
set htree_clearance         1.5
set htree_vias            {L1M1_PR M1M2_PR M2M3_PR M3M4_PR M4M5_PR}

# The tree builder keeps back a reserve, 0.28 ns at this top, for what
# routing may add inside its skew bound. Release 1.0's bound of 0.20 ns
# lies below that reserve, and at this top its tree came out with 0.315 ns
# of its own skew, and the top's registers 0.496 to 0.502 ns apart after
# routing (runs r29 and r31). With this bound the registers lay 0.458 ns
# apart (run r31). The flow passes it to the tree builder as the level's
# bound.
set clock_max_skew          0.40

# The top's registers, clock gates and SRAM clock pins hang on a tree from
# the die centre; delay buffers at its root balance it to the partitions,
# and delay cells after the clk_fab port balance that tree to clk_vec.
set htree_top_root        clk_vec_top_root
set htree_top_net         clk_vec_top
set clock_root_buffer     sky130_fd_sc_hd__clkbuf_16

# With the builder's own clusters of about 17 registers, the top's tree
# had eight levels of clkbuf_16, 2.5 to 3.4 ns. Clusters of up to 30 within
# 120 um take a level off. The edge at a register is held to 0.25 ns at
# the slow corner, which keeps it under sign-off's 150 ps at the typical
# corner.
set clock_sink_cluster     30
set clock_sink_diameter   120.0
set clock_sink_slew         0.25

# Left to pick its cells, the tree builder took the buf_1 family for one
# partition outline and the clkbuf_1 family for another. The clock
# buffers, whose rising and falling edges match, are named for every
# outline, in all their sizes, so that the tree comes out alike.
set clock_tree_buffers    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                           sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_delay_buffer    sky130_fd_sc_hd__clkbuf_8
set clock_long_delay      sky130_fd_sc_hd__clkdlybuf4s50_2

# The tree stops at the clock gates. A gate with registers farther away
# than this drives each group of them through a leaf buffer, and the
# leaves through a reach buffer: beyond it, the edge at the registers came
# near the 150 ps that sign-off allows at the typical corner. In release
# 2.0 a gate with five registers within 140 um gave 157 ps (run r29). At
# 120 um fewer gates split their registers, whose two added stages made
# them the top's latest, and the edges stay within the limit (run r31).
set clock_gate_output     GCLK
set clock_leaf_buffer     sky130_fd_sc_hd__clkbuf_4
set clock_reach_buffer    sky130_fd_sc_hd__clkbuf_8
set gated_reach           120.0

# ===============================================================
# Timing repair
# ===============================================================

set setup_margin            0.30
set hold_margin             0.12
set hold_area_ceiling       8.0
set limit_margin           30

# The ECO after routing estimates the nets that it changes, and these came
# out up to 2% over a slew or load limit once extracted, so the ECO keeps
# 10% of each limit in hand.
set eco_limit_margin       10

# The repairs after the ECO mend shift-mode hold only where a corner
# comes within this of a miss, so that a layout that holds it keeps its
# wires. They hold the nets of the held inputs to the limits with the
# inputs free, and put this buffer on an input that meets logic.
set shift_hold_margin       0.05
set held_inputs           {scan_en test_mode}
set port_buffer_cell      sky130_fd_sc_hd__buf_2

# ===============================================================
# Routing
# ===============================================================

set min_routing_layer     met1
set max_routing_layer     met5
set antenna_diode         sky130_fd_sc_hd__diode_2

# A macro pin that OpenROAD's check names after the ECO gets this buffer
# beside it. Its input gate of 0.74 um2 holds a met3 run twelve times as
# long as the SRAM pin's 0.06 um2 does.
set antenna_pin_buffer    sky130_fd_sc_hd__buf_8
set antenna_margin         30.0

# ===============================================================
# Placement
# ===============================================================

# The top's own cells fill under a third of the free area. A low target
# spreads the crossbar along the bands instead of packing it into the
# spine, whose tracks the north-south buses need.
set place_density           0.35

# ===============================================================
# Spare cells
# ===============================================================

set spare_library         sky130_fd_sc_hd__
set spare_cells           {nand2_1 12 o21ai_1 9 nor2_1 6 a21oi_1 5 inv_1 4 xor2_1 1 xnor2_1 1 mux2_1 1 buf_2 1}
set spare_tie             conb_1
set spare_flop            sdfrtp_1

# The spare flops are kept from every repair once the tree is built, so
# that the pool holds the cells that its report and the specification name.
set spare_flops           {spare_*_sdfrtp_*}
set spare_reach           160.0
set spare_row_width        30.0
set spare_clock_port      clk_vec
set spare_scan_enable     scan_en
