# ---------------------------------------------------------------
# sram_clock.tcl   SRAM clock pins moved up the top's tree
# ---------------------------------------------------------------

# Each SRAM clock pin has a buffer of its own at the end of a branch of the
# top's register tree. The ECO feeds that buffer from a new clock buffer
# placed beside the tree buffer SRAM_CLOCK_LEVELS levels higher, so that
# the SRAM is clocked earlier than the registers around it. Its read data
# then gain the difference, and its inputs lose it (specification, section
# 14.5). Every other cell keeps its place, and only the changed nets are
# routed again.

source $::env(FLOW_SETTINGS)

set input $::env(ECO_START)
set ::clock_tree_built 1
set top_scripts [file join [file dirname [info script]] .. top]
source [file join $top_scripts open_corners.tcl]
source [file join $top_scripts drawn_nets.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl

set reports $::env(REPORTS_DIR)
set levels  $::env(SRAM_CLOCK_LEVELS)
set master  [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
if {$master eq "NULL"} {
    error "no cell $::env(SRAM_CLOCK_CELL)"
}

# ===============================================================
# Tree
# ===============================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc is_clock_buffer {inst} {
    regexp {__clkbuf_\d+$} [[$inst getMaster] getName]
}

# Clock pins of every SRAM, as instance and pin names
proc sram_clock_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
        foreach pin {clk0 clk1} {
            lappend pins [list $inst $pin]
        }
    }
    if {[llength $pins] != 16} {
        error "found [llength $pins] SRAM clock pins, not 16"
    }
    return $pins
}

proc sram_arrivals {} {
    set arrivals {}
    foreach entry [sram_clock_pins] {
        lassign $entry inst pin
        set timing [get_pins [$inst getName]/$pin]
        lappend arrivals [list [$inst getName]/$pin [get_property $timing arrival_max_rise]]
    }
    return $arrivals
}

proc sram_slacks {} {
    set inputs [get_pins {u_table*.u_sram/addr* u_table*.u_sram/din* u_table*.u_sram/csb*
                          u_table*.u_sram/web* u_table*.u_sram/wmask*}]
    set slacks {}
    foreach {name delay way pins corner} [list \
            "read, slow"        max -through [get_pins u_table*.u_sram/dout*] slow \
            "read hold, fast"   min -through [get_pins u_table*.u_sram/dout*] fast \
            "input setup, slow" max -to $inputs slow \
            "input hold, fast"  min -to $inputs fast] {
        set path [lindex [find_timing_paths $way $pins -path_delay $delay -scene $corner -group_path_count 1] 0]
        if {$path eq ""} {
            error "no SRAM path for $name"
        }
        lappend slacks $name [sta::time_sta_ui [$path slack]]
    }
    return $slacks
}

# ===============================================================
# Timing before
# ===============================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_final_$corner.spef
}
set before          [eco_figures]
set arrivals_before [sram_arrivals]
set slacks_before   [sram_slacks]

# ===============================================================
# Change
# ===============================================================

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set cells_before [layout_state]
set nets_before  [net_state]
hold_drawn_nets
global_route -start_incremental

set moved {}
foreach entry [sram_clock_pins] {
    lassign $entry sram pin
    set own [driver_of [[$sram findITerm $pin] getNet]]
    if {![is_clock_buffer $own]} {
        error "[$sram getName]/$pin is driven by [$own getName], not by a clock buffer"
    }

    # Climb the tree from the pin's own buffer.
    set net [[$own findITerm A] getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set upper [driver_of $net]
        if {![is_clock_buffer $upper]} {
            error "the tree above [$sram getName]/$pin ends at [$upper getName]"
        }
        set net [[$upper findITerm A] getNet]
    }
    set source [driver_of $net]

    set name   sram_clock_[string map {.u_sram ""} [$sram getName]]_$pin
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
    # A net may not share its instance's name in the Verilog netlist.
    set feed [odb::dbNet_create $block [string map {sram_clock_ sram_clock_feed_} $name]]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    [$own findITerm A] disconnect
    [$own findITerm A] connect $feed
    lappend moved [list [$sram getName]/$pin [$own getName] [$net getName] [$source getName]]
}
global_connect

place_changed_cells $cells_before
set rerouted [destroy_changed_wires $nets_before [layout_changes $cells_before]]
global_route -end_incremental

set drc_report $reports/7_sram_clock_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
release_drawn_nets

# ===============================================================
# Timing after, on the layout tool's extraction
# ===============================================================

foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RULES)
    write_spef $::env(RESULTS_DIR)/7_sram_clock_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/7_sram_clock_$corner.spef
}

# ===============================================================
# Hold of the paths that the earlier clock shortened
# ===============================================================

# The SRAMs now let go of their old read data earlier, relative to the
# registers that take it at the next rising edge. Each such register whose
# hold falls short of the margin gets a delay cell at its data pin, on a
# branch of its own, so that no other path from the SRAM is slowed.
set hold_margin $::env(SRAM_CLOCK_HOLD_MARGIN)
set hold_cell   $::env(SRAM_CLOCK_HOLD_CELL)
set hold_pins   [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -through [get_pins u_table*.u_sram/dout*] -path_delay min -scene $corner \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
        dict set hold_pins [get_full_name [[$path path] pin]] 1
    }
}
set hold_buffers {}
if {[dict size $hold_pins]} {
    set cells_routed [layout_state]
    set nets_routed  [net_state]
    hold_drawn_nets
    global_route -start_incremental
    foreach name [dict keys $hold_pins] {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        lappend hold_buffers [get_full_name [insert_buffer -load_pins $pin -buffer_cell $hold_cell \
            -buffer_name sram_hold -net_name sram_hold]]
    }
    place_changed_cells $cells_routed
    foreach net [destroy_changed_wires $nets_routed [layout_changes $cells_routed]] {
        lappend rerouted $net
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
    release_drawn_nets
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RULES)
        write_spef $::env(RESULTS_DIR)/7_sram_clock_$corner.spef
        read_spef -corner $corner $::env(RESULTS_DIR)/7_sram_clock_$corner.spef
    }
}

set after          [eco_figures]
set arrivals_after [sram_arrivals]
set slacks_after   [sram_slacks]

# ===============================================================
# Fill and results
# ===============================================================

set changes [layout_changes $cells_before]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/7_sram_clock_antennas.rpt

set lines [list \
    [format "%-28s %12d" "levels climbed"      $levels] \
    [format "%-28s %12s" "buffer"              [$master getName]] \
    [format "%-28s %12.3f ns" "hold margin"        $hold_margin] \
    [format "%-28s %12s" "hold cell"           $hold_cell] \
    [format "%-28s %12d" "hold cells added"    [llength $hold_buffers]] \
    [format "%-28s %12d" "cells added"         [llength [dict get $changes added]]] \
    [format "%-28s %12d" "cells moved"         [llength [dict get $changes moved]]] \
    [format "%-28s %12d" "nets rerouted"       [llength $rerouted]] \
    [format "%-28s %12d" "router violations"   [route_violations $drc_report]] \
    "" \
    [format "%-28s %9s %9s" "SRAM slack (ns)" before after]]
foreach {name value} $slacks_before {
    lappend lines [format "  %-26s %9.3f %9.3f" $name $value [dict get $slacks_after $name]]
}
lappend lines "" [format "%-28s %9s %9s  %s" "SRAM clock arrival, slow" before after "fed from"]
foreach entry $arrivals_before later $arrivals_after change $moved {
    lappend lines [format "  %-26s %9.3f %9.3f  %s" [lindex $entry 0] [lindex $entry 1] [lindex $later 1] [lindex $change 2]]
}
lappend lines "" [stage_summary]
write_eco_report $reports/7_sram_clock.rpt $before $after $lines

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
