# ---------------------------------------------------------------
# xtc_top.toml   Sign-off configuration of the top
# ---------------------------------------------------------------
include = "signoff/xtc_top.limits.toml"
design  = "design.json"
patience = 4.0

[files]
synth = "build/xtc_top/1_synth.v"
def   = "build/xtc_top/6_final.def"
gds   = "build/xtc_top/6_final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_top_shift.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "xtc_quad"
lef  = "build/xtc_quad/xtc_quad.lef"
gds  = "build/xtc_quad/6_final.gds"
lib  = { slow = "build/xtc_quad/xtc_quad_ss.lib", typical = "build/xtc_quad/xtc_quad_tt.lib", fast = "build/xtc_quad/xtc_quad_ff.lib" }

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
