# ---------------------------------------------------------------
# xtc_quad_eco2.toml   Sign-off of the partition after ECO 2
# ---------------------------------------------------------------
include = "signoff/xtc_quad.limits.toml"
design  = "designs/xtc_quad_eco2.json"
patience = 3.0

# The reference netlist is the patched RTL synthesized on the spare
# pool's cell types, the one that the mapping copies.
[files]
synth = "build/eco2/xtc_quad/1_synth.v"
def   = "build/eco2/xtc_quad/6_final.def"
gds   = "build/eco2/xtc_quad/6_final.gds"

# ---------------------------------------------------------------
# Frozen release 2.1 layout
# ---------------------------------------------------------------
[frozen]
start  = "build/r21/xtc_quad/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met4", "via3"]
reason = "ECO 2 is made in metal on release 2.1's spare cells; every cell, the clock tree and the met4 and via3 masks stay as they were"

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_quad_shift.sdc"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# Derived from the top's timing in the specification, section 10.2. They
# hold for all four placements, since the partition is mirrored whole.
[[timing.port]]
name     = "clk_vec"
driver   = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name     = "vic_*"
input_ns = [0.2, 3.0]

[[timing.port]]
name     = "agg_*"
input_ns = [0.2, 1.2]

[[timing.port]]
name      = "tab_ren*"
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "tab_addr*"
output_ns = [0.0, 5.5]

[[timing.port]]
name     = "tab_rdata*"
modes    = ["func"]
input_ns = [6.25, 8.5]

[[timing.port]]
name     = "tab_rdata*"
modes    = ["shift"]
input_ns = [0.2, 25.0]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.2, 4.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 8.0]

[[timing.port]]
name     = "rst_vec_n"
input_ns = [0.2, 6.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.2, 6.0]
output_ns = [0.0, 7.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name     = "*"
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

# ---------------------------------------------------------------
# Testbench context
# ---------------------------------------------------------------
# The partition is tested where it stands, in the top's testbench, whose
# files hold the table SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode belongs to the partition's test port group, but the partition holds no SRAM or other block that it must control; its clock gates take scan_en"
