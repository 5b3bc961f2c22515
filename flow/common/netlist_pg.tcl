# ---------------------------------------------------------------
# netlist_pg.tcl   Final netlist with supply connections
# ---------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v
