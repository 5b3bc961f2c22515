# ---------------------------------------------------------------
# xtc_quad_r3.toml   Sign-off of the release 3.0 partition
# ---------------------------------------------------------------
include = "signoff/xtc_quad.limits.toml"
design  = "designs/xtc_quad_r3.json"
patience = 3.0

[files]
synth = "build/r3/xtc_quad/1_synth.v"
def   = "build/r3/xtc_quad/6_final.def"
gds   = "build/r3/xtc_quad/6_final.gds"

# ---------------------------------------------------------------
# Target of the release
# ---------------------------------------------------------------
# The limits give 12.5 ns as the longest vector period. Release 3.0 is
# the 100 MHz grade, held to 10.0 ns.
[[goal]]
figure = "period_ns"
max    = 10.0

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_quad_r3_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_quad_r3_shift.sdc"]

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
# Derived from the top's timing at 10.0 ns in the specification, section
# 13.3. They hold for all four placements, since the partition is mirrored
# whole.
[[timing.port]]
name     = "clk_vec"
driver   = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name     = "vic_*"
input_ns = [0.2, 3.0]

[[timing.port]]
name     = "agg_*"
input_ns = [0.2, 1.35]

[[timing.port]]
name      = "tab_ren*"
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tab_addr*"
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "tab_rdata*"
modes    = ["func"]
input_ns = [5.0, 7.25]

[[timing.port]]
name     = "tab_rdata*"
modes    = ["shift"]
input_ns = [0.2, 25.0]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.2, 4.0]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 6.0]

[[timing.port]]
name     = "rst_vec_n"
input_ns = [0.2, 6.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.2, 6.0]
output_ns = [0.0, 7.75]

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
