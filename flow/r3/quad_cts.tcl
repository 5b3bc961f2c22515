# ---------------------------------------------------------------
# quad_cts.tcl   Clock tree and repair at both corners
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_place.odb
source flow/quad/open_corners.tcl

set reports $::env(REPORTS_DIR)

# ===============================================================
# Clock tree
# ===============================================================

estimate_parasitics -placement

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer
report_cts -out_file $reports/6_1_cts_tree.rpt

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ===============================================================
# Repair
# ===============================================================

# Setup is repaired on global routes alone. A repair here as well took
# 0.7% of the area in release 2.0, which the spare cells need.
repair_design

set names_before_hold [instance_names]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
report_corners $reports/6_1_cts_timing.rpt

# Shift mode lets some inputs change sooner after the clock than functional
# mode does (scan_in from 0 ns, tab_rdata from 0.2 ns), so hold is repaired
# once more in its constraints. Its clock has another period, so the old
# one is deleted first.
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
count_hold_cells $names_before_hold

detailed_placement
check_placement -verbose

# ===============================================================
# Spare input ties
# ===============================================================

# The spares' inputs are tied again here, since placement and the tree's
# legalization scatter the rows that the spare groups were made in. Along
# each row the inputs go in order of x alternately to the low and the high
# output of the nearest tie cell of their group, and an input whose net
# another input of its cell already has takes that output of the next
# nearest tie cell. A change in metal that uses one input then leaves its
# neighbours on nets and wires of their own.
set tie_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tie(_\d+)?$} [$inst getName] -> group]} {
        dict lappend tie_cells $group $inst
    }
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_} $name] || [string match *_tie* $name] || [string match *_${spare_flop}_* $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend rows [lindex [$inst getLocation] 1] [list [lindex [box_centre [$iterm getBBox]] 0] $iterm]
        }
    }
}

set assigned [dict create]
set changed  0
set second   0
dict for {row pins} $rows {
    set side 0
    foreach pin [lsort -integer -index 0 $pins] {
        set iterm [lindex $pin 1]
        set inst  [$iterm getInst]
        set name  [$inst getName]
        regexp {^(spare_\d+)_} $name -> group
        lassign [box_centre [$inst getBBox]] x y
        set nearest [lsort -integer -index 0 [lmap tie [dict get $tie_cells $group] {
            lassign [box_centre [$tie getBBox]] tie_x tie_y
            list [expr {abs($tie_x - $x) + abs($tie_y - $y)}] $tie
        }]]
        set used [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : {}}]
        set net ""
        foreach entry $nearest {
            set candidate [[[lindex $entry 1] findITerm [lindex {LO HI} $side]] getNet]
            if {[$candidate getName] ni $used} {
                set net $candidate
                break
            }
        }
        if {$net eq ""} {
            error "$name/[[$iterm getMTerm] getName]: group $group has no tie net left for it"
        }
        if {$entry ne [lindex $nearest 0]} {
            incr second
        }
        if {[$iterm getNet] ne $net} {
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch 1
            incr changed
        }
        dict lappend assigned $name [$net getName]
        set side [expr {1 - $side}]
    }
}
puts "spare ties: [dict size $assigned] spares, $changed inputs tied again, $second on a second tie cell"

estimate_parasitics -placement

# ===============================================================
# Scan enable tree
# ===============================================================

# Depth, buffers and the largest fanout of the tree behind scan_en.
proc buffer_tree {net depth} {
    global tree_buffers tree_depth tree_fanout
    set tree_depth [expr {max($tree_depth, $depth)}]
    set loads      0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        incr tree_buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                buffer_tree [$output getNet] [expr {$depth + 1}]
            }
        }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
}

set tree_buffers 0
set tree_depth   0
set tree_fanout  0
buffer_tree [[$block findBTerm $scan_enable] getNet] 0

# ===============================================================
# Results
# ===============================================================

set summary [stage_summary]
set report  [open $reports/6_1_cts.rpt w]
foreach corner {slow fast} {
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 3]
    puts $report "$corner corner\n$latency"
}
puts $report $summary
puts $report [format "%-24s %10d" "$scan_enable buffers" $tree_buffers]
puts $report [format "%-24s %10d" "$scan_enable depth"   $tree_depth]
puts $report [format "%-24s %10d" "$scan_enable fanout"  $tree_fanout]
close $report

write_db $::env(RESULTS_DIR)/6_1_cts.odb
