# ---------------------------------------------------------------
# handoff_timing.tcl   Top timing from the hand-off folder alone
# ---------------------------------------------------------------

set folder $::env(TIMING_FOLDER)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# ===============================================================
# Inputs
# ===============================================================

set inputs [list \
    $::env(TIMING_CELL_LIB) \
    $::env(TIMING_SRAM_LIB) \
    $folder/xtc_quad/xtc_quad_$corner.lib \
    $folder/xtc_top/xtc_top.v \
    $folder/xtc_top/xtc_top_${mode}_$corner.sdc \
    $folder/xtc_top/xtc_top_$corner.spef]
foreach path $inputs {
    if {![file readable $path]} {
        puts "MISSING $path"
        exit 1
    }
}
lassign $inputs cell_lib sram_lib partition_lib netlist sdc spef

read_liberty $cell_lib
read_liberty $sram_lib
read_liberty $partition_lib
read_verilog $netlist
link_design xtc_top

# The constraints are read as a chip timer reads them, with no tree flag set
# and no procedure of the sign-off command loaded.
read_sdc $sdc
if {[info exists ::clock_tree_built] || [llength [info commands at_mean_arrival]]} {
    puts "HELPER the constraints set ::clock_tree_built or loaded at_mean_arrival"
    exit 1
}

# Port loads set by the constraints count only from the next parasitics read.
read_spef $spef

# ===============================================================
# Figures
# ===============================================================

foreach clock [all_clocks] {
    puts [format "PERIOD %s %s %.6f" $mode [get_name $clock] [get_property $clock period]]
}
puts [format "SLACK %s %s setup %.6f hold %.6f" $mode $corner [worst_slack -max] [worst_slack -min]]
