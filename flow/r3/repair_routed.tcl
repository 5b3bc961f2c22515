# ---------------------------------------------------------------
# repair_routed.tcl   Release 3.0 repairs of the routed top
# ---------------------------------------------------------------

# The ECO after routing times functional mode on the layout tool's view.
# Four things lie outside it, and each was seen to break a sign-off check
# of release 2.0's top (run r31):
#   - shift-mode hold: the tester drives clk_vec and clk_fab in phase
#     while it scans, so the paths between them are timed in shift mode
#     only;
#   - the nets of held inputs: test_mode is held by case analysis in both
#     modes, so no repair holds its tree to the slew and load limits,
#     which sign-off applies to every net;
#   - port buffers: setup repair may take out the buffer that an input
#     port drives, and sign-off wants one between each port and logic;
#   - antennas that OpenROAD's check finds at macro pins and the layout
#     tool's check does not; the extraction stage before this one writes
#     OpenROAD's report of the ECO's layout.
# Release 3.0 puts a buffer with a large input beside each such pin in
# place of release 2.0's diode. In its first top a diode left the met3
# side-area miss at an SRAM chip select as it was (run r43), while a
# buffer leaves the macro pin a short wire of its own.
# The layout is timed in shift mode on its OpenROAD extraction.

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_6_eco.odb
set ::clock_tree_built 1
set top_scripts [file join [file dirname [info script]] .. top]
source [file join $top_scripts open_corners.tcl]
source [file join $top_scripts drawn_nets.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl

if {$::env(FLOW_MODE) ne "shift"} {
    error "the repairs after the ECO time shift mode, not $::env(FLOW_MODE)"
}

set reports $::env(REPORTS_DIR)
set dbu     [$block getDbUnitsPerMicron]

# ===============================================================
# Extracted timing
# ===============================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_6_eco_rc_$corner.spef
}
set before [eco_figures]
set after  $before

# Slew and load misses with the held inputs free
proc held_limit_misses {} {
    foreach port $::held_inputs {
        unset_case_analysis [get_ports $port]
    }
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    read_constraints
    return $misses
}

proc repair_held_limits {} {
    foreach port $::held_inputs {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    read_constraints
}

# ===============================================================
# Port buffers
# ===============================================================

# Input ports whose nets reach a cell other than a buffer. Clock ports
# have their own trees.
proc is_buffer {master} {
    expr {[$master getType] eq "CORE" && [regexp {__(buf|clkbuf)_\d+$} [$master getName]]}
}

proc unbuffered_inputs {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getName] in [list $::vector_clock_port $::fabric_clock_port]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set plain 1
        foreach iterm $loads {
            if {![is_buffer [[$iterm getInst] getMaster]]} {
                set plain 0
                break
            }
        }
        if {!$plain || [llength $loads] > 1} {
            lappend found $bterm
        }
    }
    return $found
}

# A port's buffer stands inside the core, in from its pin.
proc port_place {bterm} {
    set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc buffer_ports_again {} {
    set added {}
    foreach bterm [unbuffered_inputs] {
        set net  [$bterm getNet]
        set pins [lmap iterm [$net getITerms] { timing_pin $iterm }]
        lappend added [get_full_name [insert_buffer -load_pins $pins -buffer_cell $::port_buffer_cell \
            -location [port_place $bterm] -buffer_name port_buffer -net_name port_buffer]]
    }
    return $added
}

# The timer's pin of a database pin; brackets in names are literal.
proc timing_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ===============================================================
# Antenna diodes at the pins that OpenROAD's check names
# ===============================================================

# Pins that break a rule, from OpenROAD's check_antennas report
proc antenna_pins {file} {
    if {![file readable $file]} {
        error "no antenna report $file"
    }
    set source [open $file r]
    set pins {}
    set net  ""
    set pin  ""
    while {[gets $source line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *(VIOLATED)* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $source
    dict keys $pins
}

# A buffer beside each such pin, just outside its cell, that drives the
# pin alone
proc add_pin_buffers {file} {
    set added {}
    foreach name [antenna_pins $file] {
        set slash [string last / $name]
        set inst  [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "antenna report names $name, which the layout lacks"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set box   [$iterm getBBox]
        set cell  [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [expr {round(4.0 * $::dbu)}]
        set sides [list [expr {$x - [$cell xMin]}] [expr {[$cell xMax] - $x}] \
                        [expr {$y - [$cell yMin]}] [expr {[$cell yMax] - $y}]]
        switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
            0 { set x [expr {[$cell xMin] - $gap}] }
            1 { set x [expr {[$cell xMax] + $gap}] }
            2 { set y [expr {[$cell yMin] - $gap}] }
            3 { set y [expr {[$cell yMax] + $gap}] }
        }
        set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        lappend added [insert_buffer -buffer_cell $::antenna_pin_buffer \
            -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
            -location $location -buffer_name pin_buffer]
    }
    return $added
}

# ===============================================================
# Repair
# ===============================================================

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set cells_before [layout_state]
set nets_before  [net_state]
set hold_buffers {}
set rerouted     [dict create]
set repaired     0
set drc_report   $reports/6_7_repair_drc.rpt
file delete $drc_report

set short {}
foreach corner {slow fast} {
    if {[dict get $before "hold WNS $corner"] < $shift_hold_margin} {
        lappend short $corner
    }
}
set held_before   [held_limit_misses]
set ports_before  [llength [unbuffered_inputs]]
set antenna_pins  [antenna_pins $::env(ANTENNA_REPORT)]

hold_drawn_nets
global_route -start_incremental

set port_buffers [buffer_ports_again]
if {$held_before || [llength $port_buffers]} {
    repair_held_limits
}
if {[llength $short]} {
    set names_before_hold [instance_names]
    repair_timing -hold -skip_pin_swap -hold_margin $shift_hold_margin
    count_hold_cells $names_before_hold
    set hold_buffers [added_instances $names_before_hold]

    # Hold cells drive their wires too.
    repair_held_limits
}

set pin_buffers {}
foreach buffer [add_pin_buffers $::env(ANTENNA_REPORT)] {
    if {[catch {$buffer getName} name]} {
        set name $buffer
    }
    lappend pin_buffers $name
}

set changes [layout_changes $cells_before]
if {[llength [changed_cells $changes]] + [llength [dict get $changes removed]]} {
    place_changed_cells $cells_before
    foreach net [destroy_changed_wires $nets_before [layout_changes $cells_before]] {
        dict set rerouted $net 1
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
    incr repaired
    release_drawn_nets

    # The layout tool's extraction of the changed layout. The fill stage's
    # OpenROAD extraction and the routed reports time it again.
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RULES)
        write_spef $::env(RESULTS_DIR)/6_7_repair_$corner.spef
        read_spef -corner $corner $::env(RESULTS_DIR)/6_7_repair_$corner.spef
    }
    set after [eco_figures]
} else {
    global_route -end_incremental
    release_drawn_nets
}
set held_after  [held_limit_misses]
set ports_after [llength [unbuffered_inputs]]

global_connect
check_antennas -report_file $reports/6_7_antennas.rpt

# ===============================================================
# Results
# ===============================================================

set changes [layout_changes $cells_before]
set added   [dict create hold {} port {} pin {} diode {} repair {}]
foreach name [dict get $changes added] {
    if {$name in $hold_buffers} {
        dict lappend added hold $name
    } elseif {$name in $port_buffers} {
        dict lappend added port $name
    } elseif {$name in $pin_buffers} {
        dict lappend added pin $name
    } elseif {[[[$block findInst $name] getMaster] getName] eq $antenna_diode} {
        dict lappend added diode $name
    } else {
        dict lappend added repair $name
    }
}

set lines [list \
    [format "%-28s %12.3f ns" "shift hold margin"          $shift_hold_margin] \
    [format "%-28s %12s"    "corners short of it"          [expr {[llength $short] ? $short : "none"}]] \
    [format "%-28s %6d %5d"  "held-input limit misses"     $held_before $held_after] \
    [format "%-28s %6d %5d"  "inputs without a buffer"     $ports_before $ports_after] \
    [format "%-28s %12d"    "antenna pins, OpenROAD"       [llength $antenna_pins]] \
    [format "%-28s %12d"    "repair rounds"                $repaired] \
    [format "%-28s %12d"    "hold buffers added"           [llength [dict get $added hold]]] \
    [format "%-28s %12d"    "port buffers added"           [llength [dict get $added port]]] \
    [format "%-28s %12d"    "pin buffers added"            [llength [dict get $added pin]]] \
    [format "%-28s %12d"    "other diodes added"           [llength [dict get $added diode]]] \
    [format "%-28s %12d"    "repair buffers added"         [llength [dict get $added repair]]] \
    [format "%-28s %12d"    "cells removed"                [llength [dict get $changes removed]]] \
    [format "%-28s %12d"    "cells resized"                [llength [dict get $changes resized]]] \
    [format "%-28s %12d"    "cells moved"                  [llength [dict get $changes moved]]] \
    [format "%-28s %12d"    "nets rerouted"                [dict size $rerouted]] \
    [format "%-28s %12d"    "router violations"            [route_violations $drc_report]] \
    "" \
    [expr {$repaired ? "repaired" : "nothing to repair"}] \
    "" \
    [stage_summary]]
write_eco_report $reports/6_7_repair.rpt $before $after $lines

if {$held_after || $ports_after} {
    error [format "after the repairs %d held-input limit misses and %d inputs without a buffer remain" \
        $held_after $ports_after]
}

write_db $::env(RESULTS_DIR)/6_7_repair.odb
