# ---------------------------------------------------------------
# eco_changes.tcl   Changes and figures of a routed-layout ECO
# ---------------------------------------------------------------

# ===============================================================
# Figures
# ===============================================================

proc eco_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures "setup WNS $corner" [worst_slack -max -scene $corner]
        dict set figures "setup TNS $corner" [total_negative_slack -max -scene $corner]
        dict set figures "hold WNS $corner"  [worst_slack -min -scene $corner]
        dict set figures "hold TNS $corner"  [total_negative_slack -min -scene $corner]
    }
    dict set figures "max slew violations" [sta::max_slew_violation_count]
    dict set figures "max cap violations"  [sta::max_capacitance_violation_count]
    dict set figures "antenna violations"  [check_antennas]
    return $figures
}

# Repairs that the figures call for: design where a slew or load limit is
# broken, setup or hold where a corner misses its margin, and antennas
proc repairs_needed {figures setup_margin hold_margin} {
    set needed {}
    if {[dict get $figures "max slew violations"] + [dict get $figures "max cap violations"] > 0} {
        lappend needed design
    }
    foreach check {setup hold} margin [list $setup_margin $hold_margin] {
        foreach corner {slow fast} {
            if {[dict get $figures "$check WNS $corner"] < $margin} {
                lappend needed $check
                break
            }
        }
    }
    if {[dict get $figures "antenna violations"] > 0} {
        lappend needed antennas
    }
    return $needed
}

proc violations_left {figures} {
    foreach corner {slow fast} {
        if {[dict get $figures "setup WNS $corner"] < 0 || [dict get $figures "hold WNS $corner"] < 0} {
            return 1
        }
    }
    expr {[dict get $figures "max slew violations"] + [dict get $figures "max cap violations"] > 0}
}

# ===============================================================
# Cells and nets
# ===============================================================

proc layout_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc net_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [net_pins $net]
    }
    return $state
}

# Cells added, removed, resized (same name, other master) and moved since
# the state was taken
proc layout_changes {before} {
    set changes [dict create added {} removed {} resized {} moved {}]
    set after   [layout_state]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
            dict lappend changes resized $name
        } elseif {$state ne [dict get $before $name]} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc changed_cells {changes} {
    concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]
}

proc added_instances {names_before} {
    set known [dict create]
    foreach name $names_before {
        dict set known $name 1
    }
    set added {}
    foreach inst [$::block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return $added
}

# ===============================================================
# Placement of new and resized cells
# ===============================================================

# Cells that kept their master and place are locked while the new and
# resized ones are legalized, so that no routed neighbour gives way.
proc place_changed_cells {before} {
    set locked {}
    dict for {name state} [layout_state] {
        set inst [$::block findInst $name]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $before $name] || [dict get $before $name] ne $state} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ===============================================================
# Wires of changed nets
# ===============================================================

# A net loses its wire when its pins differ from before, or when one of
# its cells is new, resized or moved. Nets under dont_touch keep theirs.
# Returns the nets left to route, new nets included.
proc destroy_changed_wires {nets_before changes} {
    set touched [dict create]
    foreach name [changed_cells $changes] {
        dict set touched $name 1
    }
    set unrouted {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set pins [net_pins $net]
        if {[llength $pins] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set redo [expr {![dict exists $nets_before [$net getName]]
                        || [dict get $nets_before [$net getName]] ne $pins}]
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
        if {$redo} {
            odb::dbWire_destroy $wire
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

proc route_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file r]
    set count  [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# ===============================================================
# Report
# ===============================================================

proc write_eco_report {file before after lines} {
    set report [open $file w]
    puts $report [format "%-24s %12s %12s" "" before after]
    dict for {name value} $before {
        set later [dict get $after $name]
        if {[string match *violations $name]} {
            puts $report [format "%-24s %12d %12d" $name $value $later]
        } else {
            puts $report [format "%-24s %12.3f %12.3f ns" $name $value $later]
        }
    }
    puts $report ""
    foreach line $lines {
        puts $report $line
    }
    close $report
}
