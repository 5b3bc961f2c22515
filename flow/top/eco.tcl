# ---------------------------------------------------------------
# eco.tcl   Repair of the routed top on extracted wires
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_5_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] drawn_nets.tcl]
source $::env(FLOW_COMMON)/eco_changes.tcl

set reports $::env(REPORTS_DIR)

# ===============================================================
# Extracted timing
# ===============================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_5_route_$corner.spef
}
set before [eco_figures]
set after  $before

# ===============================================================
# Repair rounds
# ===============================================================

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set cells_before [layout_state]
set figures      $before
set repairs      {}
set hold_buffers {}
set rerouted     [dict create]
set repaired     0
set drc_report   $reports/6_6_eco_drc.rpt
file delete $drc_report

# A repair runs only where the extracted figures miss its margin, so that
# a layout that meets them keeps its wires. Each round repairs on the
# extracted wires of the round before, and a second round takes up what
# the first one leaves. The drawn H-tree is held as special wires while
# the router runs, and is given back before each extraction.
for {set round 1} {$round <= 2} {incr round} {
    set needed [repairs_needed $figures $setup_margin $hold_margin]
    if {![llength $needed]} break
    lappend repairs {*}$needed

    set cells_round [layout_state]
    set nets_round  [net_state]

    hold_drawn_nets
    global_route -start_incremental
    if {"design" in $needed} {
        repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    }
    if {"setup" in $needed} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }
    if {"hold" in $needed} {
        set names_before_hold [instance_names]
        repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
        count_hold_cells $names_before_hold
        lappend hold_buffers {*}[added_instances $names_before_hold]

        # Hold cells drive their wires too.
        repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    }

    set changes [layout_changes $cells_round]
    set changed [expr {[llength [changed_cells $changes]] + [llength [dict get $changes removed]]}]
    if {$changed} {
        place_changed_cells $cells_round
        foreach net [destroy_changed_wires $nets_round [layout_changes $cells_round]] {
            dict set rerouted $net 1
        }
    }
    global_route -end_incremental
    if {!$changed && "antennas" ni $needed} {
        release_drawn_nets
        break
    }
    incr repaired

    # Detailed route and antennas
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
    release_drawn_nets

    # Extracted timing of the round
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RULES)
        write_spef $::env(RESULTS_DIR)/6_6_eco_$corner.spef
        read_spef -corner $corner $::env(RESULTS_DIR)/6_6_eco_$corner.spef
    }
    set figures [eco_figures]
    set after   $figures
    if {![violations_left $figures]} break
}

global_connect
check_antennas -report_file $reports/6_6_antennas.rpt

# ===============================================================
# Results
# ===============================================================

set changes [layout_changes $cells_before]
set added   [dict create hold {} repair {} diode {}]
foreach name [dict get $changes added] {
    if {[[[$block findInst $name] getMaster] getName] eq $antenna_diode} {
        dict lappend added diode $name
    } elseif {$name in $hold_buffers} {
        dict lappend added hold $name
    } else {
        dict lappend added repair $name
    }
}

set lines [list \
    [format "%-24s %12d" "repair rounds"        $repaired] \
    [format "%-24s %12d" "hold buffers added"   [llength [dict get $added hold]]] \
    [format "%-24s %12d" "repair buffers added" [llength [dict get $added repair]]] \
    [format "%-24s %12d" "diodes added"         [llength [dict get $added diode]]] \
    [format "%-24s %12d" "cells removed"        [llength [dict get $changes removed]]] \
    [format "%-24s %12d" "cells resized"        [llength [dict get $changes resized]]] \
    [format "%-24s %12d" "cells moved"          [llength [dict get $changes moved]]] \
    [format "%-24s %12d" "nets rerouted"        [dict size $rerouted]] \
    [format "%-24s %12d" "router violations"    [route_violations $drc_report]] \
    [format "%-24s %12s" "repairs run"          [expr {[llength $repairs] ? [lsort -unique $repairs] : "none"}]] \
    "" \
    [expr {$repaired ? "repaired" : [llength $repairs] ? "repair changed nothing" : "nothing to repair"}] \
    "" \
    [stage_summary]]
write_eco_report $reports/6_6_eco.rpt $before $after $lines

write_db $::env(RESULTS_DIR)/6_6_eco.odb
