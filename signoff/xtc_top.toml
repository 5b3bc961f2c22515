# ---------------------------------------------------------------
# xtc_top.toml   Sign-off configuration of the top
# ---------------------------------------------------------------
include = "signoff/xtc_top.limits.toml"
design  = "design.json"
patience = 4.0

# The partition's Liberty views, those that the top was built with. make
# handoff-timing times the top again on the hand-off views, by -D.
[vars]
partition_views = "build/xtc_quad"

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
# The kit characterises the SRAM at tt only. At ss and ff it is timed with
# views bounded by the kit's cell ratios and the transistor-level
# measurements (specification, section 14), which make sram-views writes.
# Every view, the typical one included, holds addr0, addr1 and wmask0 to
# 0.5 ns in place of the kit's 0.04 ns, which no cell meets (section 4).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/xtc_top/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib  = { slow = "build/sram/views/sky130_sram_1kbyte_1rw1r_8x1024_8_ss_100C_1v60.lib", typical = "build/sram/views/sky130_sram_1kbyte_1rw1r_8x1024_8_tt_025C_1v80.lib", fast = "build/sram/views/sky130_sram_1kbyte_1rw1r_8x1024_8_ff_n40C_1v95.lib" }

[[macro]]
name = "xtc_quad"
lef  = "build/xtc_quad/xtc_quad.lef"
gds  = "build/xtc_quad/6_final.gds"
lib  = { slow = "$partition_views/xtc_quad_ss.lib", typical = "$partition_views/xtc_quad_tt.lib", fast = "$partition_views/xtc_quad_ff.lib" }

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

[[timing.port]]
name     = "seq_*"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "vnr_*"
modes     = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every beat of a burst as a single transfer and gives no protection levels, so HBURST, HPROT and the SEQ/NONSEQ bit are not read; AHB-Lite allows this"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req", "u_config_engine.ack"]
reason = "the two lines of the four-phase handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_vec_n"]
to     = ["u_ahb_slave.u_vec_ready_sync.first", "u_ahb_slave.u_vec_ready_sync.q"]
reason = "the fabric side learns of a vector reset through a synchronizer that rst_vec_n sets at once and that releases on clk_fab"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_table", "u_ahb_slave.request_partition", "u_ahb_slave.request_index", "u_ahb_slave.request_crossbar", "u_ahb_slave.request_channel"]
reason = "held request fields, stable while req is up; the vector side takes them only when its req synchronizer shows a new request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_engine.response_error", "u_config_engine.response_rdata"]
reason = "held response fields, loaded before ack rises and stable until req falls; the fabric side reads them only when its ack synchronizer shows the acknowledge"
