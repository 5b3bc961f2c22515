# ---------------------------------------------------------------
# sram_hold.tcl   Delay cells at SRAM inputs short of hold
# ---------------------------------------------------------------

# Every SRAM input whose hold slack at the fast corner lies below the margin
# gets a delay cell of its own right at the pin, so that no other load of
# the driving net is slowed and the clock tree stays as it was. Every other
# cell keeps its place, and only the changed nets are routed again.

source $::env(FLOW_SETTINGS)

set input $::env(ECO_START)
set ::clock_tree_built 1
set top_scripts [file join [file dirname [info script]] .. top]
source [file join $top_scripts open_corners.tcl]
source [file join $top_scripts drawn_nets.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl

set reports     $::env(REPORTS_DIR)
set hold_margin $::env(SRAM_HOLD_MARGIN)
set hold_cell   $::env(SRAM_HOLD_CELL)
set rounds      $::env(SRAM_HOLD_ROUNDS)
if {[[ord::get_db] findMaster $hold_cell] eq "NULL"} {
    error "no cell $hold_cell"
}

# ===============================================================
# SRAM pins
# ===============================================================

proc sram_inputs {} {
    set pins [get_pins {u_table*.u_sram/addr* u_table*.u_sram/din* u_table*.u_sram/csb*
                        u_table*.u_sram/web* u_table*.u_sram/wmask*}]
    if {[llength $pins] != 256} {
        error "found [llength $pins] SRAM inputs, not 256"
    }
    return $pins
}

proc sram_slacks {} {
    set inputs [sram_inputs]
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

# Inputs below the margin at either corner, with their hold slack at the
# fast one and their setup slack at the slow one
proc short_inputs {margin} {
    set short {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to [sram_inputs] -path_delay min -scene $corner \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            dict set short [get_full_name [[$path path] pin]] 1
        }
    }
    dict keys $short
}

proc pin_slacks {names} {
    set lines {}
    foreach name [lsort $names] {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set hold  [lindex [find_timing_paths -to $pin -path_delay min -scene fast -group_path_count 1] 0]
        set setup [lindex [find_timing_paths -to $pin -path_delay max -scene slow -group_path_count 1] 0]
        lappend lines [list $name [sta::time_sta_ui [$hold slack]] [sta::time_sta_ui [$setup slack]]]
    }
    return $lines
}

proc extract_corners {} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RULES)
        write_spef $::env(RESULTS_DIR)/7_sram_hold_$corner.spef
        read_spef -corner $corner $::env(RESULTS_DIR)/7_sram_hold_$corner.spef
    }
}

# ===============================================================
# Timing before
# ===============================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_final_$corner.spef
}
set before        [eco_figures]
set slacks_before [sram_slacks]
set short         [short_inputs $hold_margin]
set pins_before   [pin_slacks $short]

# ===============================================================
# Delay cells
# ===============================================================

# A round places one delay cell at each short input, routes and extracts
# again. An input that a cell did not bring above the margin gets a second
# one in front of the first in the next round.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set cells_before [layout_state]
set rerouted     {}
set hold_cells   {}
set drc_report   $reports/7_sram_hold_drc.rpt
file delete $drc_report

for {set round 0} {$round < $rounds && [llength $short]} {incr round} {
    set cells_round [layout_state]
    set nets_round  [net_state]
    hold_drawn_nets
    global_route -start_incremental
    foreach name $short {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        lappend hold_cells [get_full_name [insert_buffer -load_pins $pin -buffer_cell $hold_cell \
            -buffer_name sram_input_hold -net_name sram_input_hold]]
    }
    place_changed_cells $cells_round
    foreach net [destroy_changed_wires $nets_round [layout_changes $cells_round]] {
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
    extract_corners
    set short [short_inputs $hold_margin]
}
if {[llength $short]} {
    error "[llength $short] SRAM inputs still below the hold margin after $rounds rounds: [join $short {, }]"
}

set after        [eco_figures]
set slacks_after [sram_slacks]
set pins_after   [pin_slacks [lmap entry $pins_before {lindex $entry 0}]]

# ===============================================================
# Fill and results
# ===============================================================

set changes [layout_changes $cells_before]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/7_sram_hold_antennas.rpt

set lines [list \
    [format "%-28s %12.3f ns" "hold margin"        $hold_margin] \
    [format "%-28s %12s" "delay cell"          $hold_cell] \
    [format "%-28s %12d" "delay cells added"   [llength $hold_cells]] \
    [format "%-28s %12d" "rounds"              $round] \
    [format "%-28s %12d" "cells added"         [llength [dict get $changes added]]] \
    [format "%-28s %12d" "cells moved"         [llength [dict get $changes moved]]] \
    [format "%-28s %12d" "nets rerouted"       [llength [lsort -unique $rerouted]]] \
    [format "%-28s %12d" "router violations"   [route_violations $drc_report]] \
    "" \
    [format "%-28s %9s %9s" "SRAM slack (ns)" before after]]
foreach {name value} $slacks_before {
    lappend lines [format "  %-26s %9.3f %9.3f" $name $value [dict get $slacks_after $name]]
}
lappend lines "" [format "%-28s %19s %19s" "Input slack (ns)" "before" "after"] \
    [format "%-28s %9s %9s %9s %9s" "" "hold ff" "setup ss" "hold ff" "setup ss"]
foreach entry $pins_before later $pins_after {
    lappend lines [format "  %-26s %9.3f %9.3f %9.3f %9.3f" {*}$entry {*}[lrange $later 1 2]]
}
lappend lines "" [stage_summary]
write_eco_report $reports/7_sram_hold.rpt $before $after $lines

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
