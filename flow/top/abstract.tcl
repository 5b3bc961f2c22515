# ---------------------------------------------------------------
# abstract.tcl   Abstract LEF of the top for the chip floorplan
# ---------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

# The block routes on met1 to met5, so every layer that it uses is closed
# over the whole die and the chip routes nothing over it.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/xtc_top.lef
