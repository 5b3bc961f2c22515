# ---------------------------------------------------------------
# xtc_quad.toml   Sign-off configuration of the partition
# ---------------------------------------------------------------
include = "signoff/xtc_quad.limits.toml"
design  = "designs/xtc_quad.json"
patience = 3.0

[files]
synth = "build/xtc_quad/1_synth.v"
def   = "build/xtc_quad/6_final.def"
gds   = "build/xtc_quad/6_final.gds"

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
