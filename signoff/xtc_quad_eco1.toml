# ---------------------------------------------------------------
# xtc_quad_eco1.toml   Sign-off of the partition after ECO 1
# ---------------------------------------------------------------
include = "signoff/xtc_quad.limits.toml"
design  = "designs/xtc_quad_eco1.json"
patience = 3.0

[files]
synth = "build/eco1/xtc_quad/1_synth.v"
def   = "build/eco1/xtc_quad/6_final.def"
gds   = "build/eco1/xtc_quad/6_final.gds"

# ---------------------------------------------------------------
# Frozen release 1.0 layout
# ---------------------------------------------------------------
[frozen]
start  = "build/xtc_quad/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the old data cones of slot 2v+1's time in each channel's reorder stage, removed once the new cones drive the registers (build/eco1/xtc_quad/reports/7_patch_removed.txt lists the same names)"
# The patch stage removes exactly these release 1.0 gates and no others.
except = [
    "_13198_", "_13199_", "_13200_", "_13201_", "_13202_", "_13203_",
    "_13204_", "_13205_", "_13206_", "_13207_", "_13208_", "_13209_",
    "_13210_", "_13211_", "_13212_", "_13213_", "_13214_", "_13215_",
    "_13216_", "_13217_", "_13218_", "_13219_", "_13220_", "_13221_",
    "_13222_", "_13225_", "_13226_", "_13227_", "_13228_", "_13229_",
    "_13230_", "_13231_", "_13244_", "_13245_", "_13246_", "_13247_",
    "_13248_", "_13249_", "_13250_", "_13251_", "_13252_", "_13253_",
    "_13254_", "_13255_", "_13256_", "_13257_", "_13258_", "_13259_",
    "_13260_", "_13261_", "_13262_", "_13263_", "_13264_", "_13265_",
    "_13266_", "_13267_", "_13268_", "_13271_", "_13272_", "_13273_",
    "_13274_", "_13275_", "_13276_", "_13277_", "_13290_", "_13291_",
    "_13292_", "_13293_", "_13294_", "_13295_", "_13296_", "_13297_",
    "_13298_", "_13299_", "_13300_", "_13301_", "_13302_", "_13303_",
    "_13304_", "_13305_", "_13306_", "_13307_", "_13308_", "_13309_",
    "_13310_", "_13313_", "_13314_", "_13315_", "_13316_", "_13317_",
    "_13318_", "_13319_", "_13320_", "_13321_", "_13322_", "_13323_",
    "_13336_", "_13337_", "_13338_", "_13339_", "_13340_", "_13341_",
    "_13342_", "_13343_", "_13344_", "_13345_", "_13346_", "_13347_",
    "_13348_", "_13349_", "_13350_", "_13351_", "_13352_", "_13353_",
    "_13354_", "_13355_", "_13356_", "_13357_", "_13358_", "_13361_",
    "_13362_", "_13363_", "_13364_", "_13365_", "_13366_", "_13367_",
    "_13368_", "_13369_", "_13515_", "_13516_", "_13517_", "_13518_",
    "_13519_", "_13525_", "_13526_", "_13527_", "_13528_", "_13529_",
    "_13535_", "_13536_", "_13537_", "_13538_", "_13539_", "_13545_",
    "_13546_", "_13547_", "_13548_", "_13549_"
]

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "die_area_um2"
min    = 293636
max    = 293637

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
