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
lef  = "build/xtc_top/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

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

# ---------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------
[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_8x1024_8"
reason = "the kit's model delivers read data after the falling edge by delays, which a model without delays loses"

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
[[timing.port]]
name     = "rst_vec_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name     = "rst_fab_n"
input_ns = [0.0, 9.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.25]

# ---------------------------------------------------------------
# Macro pins
# ---------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_table*.u_sram/addr0*", "u_table*.u_sram/addr1*", "u_table*.u_sram/wmask0*"]
reason = "the SRAM's typical view sets a 0.04 ns slew limit on these pins that no cell meets; they are held to the SDC's 0.5 ns"
