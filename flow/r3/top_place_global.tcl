# ---------------------------------------------------------------
# top_place_global.tcl   Release 3.0 global placement of the top
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/4_2_pins.odb
source $::env(FLOW_COMMON)/open.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/5_1_global.rpt

# ===============================================================
# Bands
# ===============================================================

# The bands lie between the SRAM blocks and the partitions, east and west
# of the spine. The spine, the strips and the channels between the SRAMs
# stay closed to the spare groups, as they are to logic.
set dbu [$block getDbUnitsPerMicron]
set table_boxes     {}
set partition_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set corners [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {$master eq $table_master && [regexp $table_pattern [$inst getName]]} {
        lappend table_boxes $corners
    } elseif {$master eq $partition_master && [regexp $partition_pattern [$inst getName]]} {
        lappend partition_boxes $corners
    }
}

set table_west   [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 0 }]]
set table_east   [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 2 }]]
set table_bottom [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 1 }]]
set table_top    [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 3 }]]
set middle_x     [expr {($table_west + $table_east) / 2}]
set spine_west   [tcl::mathfunc::max {*}[lmap box $table_boxes { expr {[lindex $box 2] < $middle_x ? [lindex $box 2] : $table_west} }]]
set spine_east   [tcl::mathfunc::min {*}[lmap box $table_boxes { expr {[lindex $box 0] > $middle_x ? [lindex $box 0] : $table_east} }]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes { expr {[lindex $box 1] > $table_top ? [lindex $box 1] : 1e9} }]]
set south_top    [tcl::mathfunc::max {*}[lmap box $partition_boxes { expr {[lindex $box 3] < $table_bottom ? [lindex $box 3] : -1e9} }]]

set spare_regions {}
foreach {low high} [list [expr {$table_top + $macro_halo}] [expr {$north_bottom - $macro_halo}] \
                         [expr {$south_top + $macro_halo}] [expr {$table_bottom - $macro_halo}]] {
    lappend spare_regions [list $table_west $low $spine_west $high] [list $spine_east $low $table_east $high]
}
puts "spare regions: $spare_regions"

# ===============================================================
# Crossbar registers
# ===============================================================

# A crossbar register has 1.2 ns to reach its partition's pin (the agg_*
# budget), while the gather before it has a whole cycle. At 10 ns the
# timing-driven placement pulled a few registers of the south partitions
# towards the input register at the north end of the spine, 1.1 mm from
# their pins (run r43). Every register that lies outside the band facing
# its partitions is moved into that band, at the same x, and detailed
# placement makes it legal.
set band_middle [dict create \
    north [expr {($table_top + $north_bottom) / 2}] \
    south [expr {($south_top + $table_bottom) / 2}]]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_crossbar\.agg_(coarse|valid|pol)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} continue
    set slot [expr {$field eq "coarse" ? $bit / $coarse_bits : $bit}]
    set side [expr {$slot < $slots_per_band ? "north" : "south"}]
    lassign [$inst getLocation] x y
    set y_um [expr {double($y) / $dbu}]
    set outside [expr {$side eq "north" ? $y_um < $table_top : $y_um > $table_bottom}]
    if {$outside} {
        $inst setLocation $x [expr {round([dict get $band_middle $side] * $dbu)}]
        incr moved
    }
}
puts "crossbar registers moved into their band: $moved"

# The input register has what the seq_* budget leaves of the cycle,
# 4.35 ns, to take an event from the north pin row, and the victim paths
# after it 3.0 ns of the top's share plus their slack. At 10 ns the placer
# put the registers of the south channels into the south band, 2.3 mm of
# wire from their pins, and missed the first budget (run r43). Every input
# register therefore stands in the north band, at the same x.
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_input_reg.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {double($y) / $dbu < $table_top} {
        $inst setLocation $x [expr {round([dict get $band_middle north] * $dbu)}]
        incr moved
    }
}
puts "input registers moved into the north band: $moved"

# ===============================================================
# Spare cells
# ===============================================================

# The timer of this session does not see the new cells, so the slack is
# reported before they are made.
source flow/r21/spares.tcl

write_db $::env(RESULTS_DIR)/5_1_global.odb
