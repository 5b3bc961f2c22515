# ---------------------------------------------------------------
# open_corners.tcl   Design at the slow and fast corners
# ---------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_db $input
set_dont_use $::env(DONT_USE_CELLS)

# ===============================================================
# Constraints
# ===============================================================

# Functional mode holds scan_en at 0. The flow sets it free, so that the
# shift paths between the leaves of the tree get hold repair too, and
# sign-off times each mode with its own constraints. Port budgets count
# from the mean clock arrival once the tree is built, so the constraints
# are read again after it.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports $::scan_enable]
}
read_constraints

source $::env(RC_SETUP)

set block [ord::get_db_block]

# ===============================================================
# Slack by corner
# ===============================================================

proc report_corners {file} {
    set report [open $file w]
    puts $report [format "%-8s %10s %10s %10s %10s" corner setup "setup TNS" hold "hold TNS"]
    foreach corner {slow fast} {
        puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    close $report
}

# ===============================================================
# Cells and utilization
# ===============================================================

proc master_area {master} {
    set dbu [$::block getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cells and cell area leave out taps and fillers, as sign-off counts them.
# Utilization counts the taps.
proc cell_summary {} {
    set cells 0
    set area  0.0
    set taps  0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        switch [$master getType] {
            CORE_SPACER  {}
            CORE_WELLTAP { set taps [expr {$taps + [master_area $master]}] }
            default {
                incr cells
                set area [expr {$area + [master_area $master]}]
            }
        }
    }
    set core [$::block getCoreArea]
    set dbu  [$::block getDbUnitsPerMicron]
    set used [expr {100.0 * ($area + $taps) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
    dict create cells $cells area $area utilization $used
}

# ===============================================================
# Hold cells
# ===============================================================

# The count and area of the cells that hold repair adds are kept in the
# database, so that every later stage reports their share of all cells.
proc instance_names {} {
    lmap inst [$::block getInsts] { $inst getName }
}

proc hold_tally {name} {
    set property [odb::dbDoubleProperty_find $::block $name]
    if {$property eq "NULL"} {
        set property [odb::dbDoubleProperty_create $::block $name 0.0]
    }
    return $property
}

proc count_hold_cells {names_before} {
    set known [dict create]
    foreach name $names_before {
        dict set known $name 1
    }
    set count [hold_tally hold_cells]
    set area  [hold_tally hold_cell_area]
    foreach inst [$::block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        $count setValue [expr {[$count getValue] + 1}]
        $area  setValue [expr {[$area getValue] + [master_area [$inst getMaster]]}]
    }
}

# A stage stops once hold cells pass their share of the cell area.
proc stage_summary {} {
    set cells [cell_summary]
    set count [[hold_tally hold_cells] getValue]
    set area  [[hold_tally hold_cell_area] getValue]
    set share [expr {100.0 * $area / [dict get $cells area]}]
    if {$share > $::hold_area_ceiling} {
        error [format "hold cells take %.2f %% of cell area, over %.1f %%" $share $::hold_area_ceiling]
    }
    join [list \
        [format "%-24s %10d"        "cells"         [dict get $cells cells]] \
        [format "%-24s %10.1f um2"  "cell area"     [dict get $cells area]] \
        [format "%-24s %10.1f %%"   "utilization"   [dict get $cells utilization]] \
        [format "%-24s %10d"        "hold cells"    [expr {int($count)}]] \
        [format "%-24s %10.1f um2"  "hold area"     $area] \
        [format "%-24s %10.2f %%"   "hold share"    $share]] "\n"
}
