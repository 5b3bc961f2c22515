# ---------------------------------------------------------------
# patch.tcl   Functional patch of the routed partition
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. quad open_corners.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl
source $::env(ECO_CONES)

set reports $::env(REPORTS_DIR)
set db      [ord::get_db]

# ===============================================================
# Start state
# ===============================================================

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set cells_before [layout_state]
set nets_before  [net_state]

global_route -start_incremental

# ===============================================================
# Nets of the new cones
# ===============================================================

# A cone starts at register outputs, which keep their names from
# synthesis, so each boundary net is found through its register's pin.
set nets [dict create]
foreach entry $eco_boundary {
    lassign $entry name kind reference pin
    if {$kind ne "register"} {
        error "boundary net $name is a $kind, which the patch does not join"
    }
    set register [$block findInst $reference]
    if {$register eq "NULL"} {
        error "register $reference of the cone is not in the database"
    }
    set net [[$register findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$reference/$pin drives no net"
    }
    dict set nets $name $net
}

set index 0
foreach name $eco_nets {
    dict set nets $name [odb::dbNet_create $block eco1_net_[incr index]]
}

# ===============================================================
# New cells
# ===============================================================

set added {}
set index 0
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco1_cell_[incr index]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lappend added $inst
}

# ===============================================================
# Changed registers
# ===============================================================

set old_nets {}
foreach entry $eco_targets {
    lassign $entry name net
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "changed register $name is not in the database"
    }
    set data [$register findITerm D]
    lappend old_nets [[$data getNet] getName]
    $data disconnect
    $data connect [dict get $nets $net]
}

# ===============================================================
# Dead gates of the old cones
# ===============================================================

proc signal_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE GATE_N CLK_N}} {
            return 1
        }
    }
    return 0
}

# A gate is removed once nothing reads its output, walking back from the
# old data pins. Registers, ports and the diodes of a net are never loads
# that keep it.
set diode_master [$db findMaster $antenna_diode]
set removed      {}
set queue        $old_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [signal_loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [sequential [$driver getMaster]]} continue
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    foreach iterm [$net getITerms] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# ===============================================================
# Placement
# ===============================================================

# Each new cell starts at the mean place of the cells that it shares nets
# with, and the legalizer moves it to the nearest free sites while every
# other cell is locked.
proc neighbour_place {inst places} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] ox oy
                set x [expr {$x + $ox}]
                set y [expr {$y + $oy}]
                incr count
            }
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        dict set places [$inst getName] [$inst getLocation]
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set next $places
    foreach inst $added {
        set place [neighbour_place $inst $places]
        if {[llength $place]} {
            dict set next [$inst getName] $place
        }
    }
    set places $next
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} {
        error "[$inst getName] shares no net with a placed cell"
    }
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
}

place_changed_cells $cells_before
global_connect

# ===============================================================
# Incremental route
# ===============================================================

set changes  [layout_changes $cells_before]
set rerouted [destroy_changed_wires $nets_before $changes]
global_route -end_incremental

set drc_report $reports/7_patch_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
global_connect
check_antennas -report_file $reports/7_patch_antennas.rpt

# ===============================================================
# Results
# ===============================================================

set changes [layout_changes $cells_before]
set lines [list \
    [format "%-24s %12d" "cone registers"     [llength $eco_targets]] \
    [format "%-24s %12d" "cone cells"         [llength $eco_cells]] \
    [format "%-24s %12d" "cells added"        [llength [dict get $changes added]]] \
    [format "%-24s %12d" "cells removed"      [llength [dict get $changes removed]]] \
    [format "%-24s %12d" "cells resized"      [llength [dict get $changes resized]]] \
    [format "%-24s %12d" "cells moved"        [llength [dict get $changes moved]]] \
    [format "%-24s %12d" "nets rerouted"      [llength $rerouted]] \
    [format "%-24s %12d" "router violations"  [route_violations $drc_report]] \
    [format "%-24s %12d" "antenna violations" [check_antennas]] \
    "" \
    [stage_summary]]
set report [open $reports/7_patch.rpt w]
puts $report [join $lines "\n"]
close $report

set removed_file [open $reports/7_patch_removed.txt w]
puts $removed_file [join [lsort -unique $removed] "\n"]
close $removed_file

write_db $::env(RESULTS_DIR)/6_3_route.odb
