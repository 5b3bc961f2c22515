# ---------------------------------------------------------------
# cts.tcl   Top clock trees, balance and repair at both corners
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/6_1_htree.odb
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set reports $::env(REPORTS_DIR)

# ===============================================================
# Gated groups split over the die
# ===============================================================

# The timer's pin of a database pin; brackets in names are literal.
proc timing_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The tree stops at each clock gate. Where placement has pulled a gate's
# registers apart, the gate would drive one long wire to all of them at a
# slow edge. Its registers are then gathered into groups, those within
# reach of the gate and, from the west, those within reach of the first
# one left. Each group gets a leaf buffer at its middle, and a stronger
# buffer beside the gate drives the leaves, so that every register sees
# the same two stages. Two groups, near and away, were not enough: one
# away group spanned 550 um and left 0.57 ns edges at its registers. This
# comes before the trees are built, which then count them.
proc near {a_x a_y b_x b_y {reaches 1}} {
    expr {abs($a_x - $b_x) + abs($a_y - $b_y) <= $reaches * $::reach}
}

set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($gated_reach * $dbu)}]
set split {}
foreach gate [$block getInsts] {
    set output [$gate findITerm $clock_gate_output]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$gate getLocation] gate_x gate_y
    set close {}
    set rest  {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        lassign [$sink getLocation] x y

        # A register more than five reaches from its gate, which placement
        # left in the other band in release 2.1, is moved beside the gate
        # and legalized with the tree. Driven from there, 1.4 mm of reach
        # wire gave 1.2 ns edges, and a relay halfway made the register
        # 0.58 ns later than the mean of the port registers.
        if {![near $x $y $gate_x $gate_y 5]} {
            puts "moved [$sink getName] to its clock gate [$gate getName]"
            $sink setLocation $gate_x $gate_y
            lassign [list $gate_x $gate_y] x y
        }
        if {[near $x $y $gate_x $gate_y]} {
            lappend close [list $iterm $x $y]
        } else {
            lappend rest [list $iterm $x $y]
        }
    }
    if {![llength $rest]} continue

    set groups [expr {[llength $close] ? [list $close] : {}}]
    set rest [lsort -integer -index 1 $rest]
    while {[llength $rest]} {
        lassign [lindex $rest 0] -> seed_x seed_y
        set group {}
        set left  {}
        foreach member $rest {
            if {[near [lindex $member 1] [lindex $member 2] $seed_x $seed_y]} {
                lappend group $member
            } else {
                lappend left $member
            }
        }
        lappend groups $group
        set rest $left
    }

    set leaves {}
    foreach group $groups {
        set x [mean [lmap member $group { lindex $member 1 }]]
        set y [mean [lmap member $group { lindex $member 2 }]]
        set pins [lmap member $group { timing_pin [lindex $member 0] }]
        set leaf [insert_buffer -load_pins $pins -buffer_cell $clock_leaf_buffer \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clock_gate_leaf -net_name clock_gate_leaf]
        lappend leaves [get_pins -of_objects $leaf -filter "direction == input"]
    }
    insert_buffer -load_pins $leaves -buffer_cell $clock_reach_buffer \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
        -buffer_name clock_gate_reach -net_name clock_gate_reach
    lappend split [$gate getName]
}

# ===============================================================
# Trees of the top's own sinks
# ===============================================================

# The drawn H-tree stays; trees are built below the top's root at the die
# centre and below the clk_fab port.
estimate_parasitics -placement

set fabric_net [[$block findBTerm $fabric_clock_port] getNet]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
clock_tree_synthesis -clk_nets [list $htree_top_net [$fabric_net getName]] -root_buf $clock_root_buffer \
    -buf_list $clock_tree_buffers -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter -max_sink_slew $clock_sink_slew
report_cts -out_file $reports/6_2_cts_tree.rpt

estimate_parasitics -placement

# ===============================================================
# Balance
# ===============================================================

# Mean late arrivals at the slow corner
proc partition_arrival {} {
    mean [partition_arrivals max $::env(PARTITION_SLOW_LIB)]
}

proc top_sink_arrival {} {
    mean [top_sink_arrivals max]
}

proc fabric_arrival {} {
    mean [lmap pin [all_registers -clock $::fabric_clock_port -clock_pins] {
        get_property $pin arrival_max_rise
    }]
}

# Adds a buffer of the master ahead of the loads of each net, at its
# place, until the arrival that measure gives comes within a share of a
# step's delay of the one that target gives: half for the last trim, a
# whole one for a coarse step that a trim follows. A driver may be a drawn
# buffer, so the new ones go in front of the loads. Returns the count on
# each net and the gap left.
proc add_delay {nets places master measure target share} {
    set gap   [expr {[$target] - [$measure]}]
    set step  0.0
    set added 0
    while {$gap > $step * $share} {
        if {$added == 20} {
            error [format "%s stays %.3f ns early after %d buffers" [lindex $nets 0] $gap $added]
        }
        set before   [$measure]
        set inserted {}
        foreach net $nets place $places {
            set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
            lappend inserted [get_full_name [insert_buffer -load_pins $loads -buffer_cell $master \
                -location $place -buffer_name ${net}_delay -net_name ${net}_delay]]
        }
        estimate_parasitics -placement
        set step  [expr {[$measure] - $before}]
        set after [expr {[$target] - [$measure]}]

        # A step that overshoots by more than the gap it closed is taken back.
        if {abs($after) > abs($gap)} {
            remove_buffers {*}$inserted
            estimate_parasitics -placement
            break
        }
        set gap $after
        incr added
    }
    list $added $gap
}

proc place_of {object} {
    global dbu
    lassign [$object getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# The earlier side waits for the later one: the top's sinks by buffers
# after the top tree's root, the partitions by buffers after the tap
# buffers, the same on all four so that the taps stay alike.
set top_gap    [expr {[partition_arrival] - [top_sink_arrival]}]
set top_added  0
set tap_added  0
set top_left   $top_gap
if {$top_gap >= 0} {
    lassign [add_delay [list $htree_top_net] [list [place_of [$block findInst $htree_top_root]]] \
        $clock_delay_buffer top_sink_arrival partition_arrival 0.5] top_added top_left
} else {
    set tap_nets   {}
    set tap_places {}
    foreach side {west east} {
        foreach row {north south} {
            lappend tap_nets   clk_vec_tap_${side}_$row
            lappend tap_places [place_of [$block findInst clk_vec_htree_${side}_$row]]
        }
    }
    lassign [add_delay $tap_nets $tap_places $clock_delay_buffer partition_arrival top_sink_arrival 0.5] \
        tap_added top_left
    set top_left [expr {-$top_left}]
}

# The fabric clock is asynchronous in operation, but the tester drives it
# in phase with clk_vec while it scans, so its short tree waits for the
# vector registers too: long delay cells first, then clock buffers.
set fabric_box   [lindex [[lindex [[$block findBTerm $fabric_clock_port] getBPins] 0] getBoxes] 0]
set fabric_place [list [expr {double([$fabric_box xMax]) / $dbu + 10.0}] [expr {double([$fabric_box yMin]) / $dbu}]]
set fabric_net   [$fabric_net getName]
set fabric_gap   [expr {[top_sink_arrival] - [fabric_arrival]}]
set fabric_added 0
foreach {master share} [list $clock_long_delay 1.0 $clock_delay_buffer 0.5] {
    lassign [add_delay [list $fabric_net] [list $fabric_place] $master fabric_arrival top_sink_arrival $share] \
        added fabric_left
    incr fabric_added $added
}

# ===============================================================
# Constraints of the built tree
# ===============================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ===============================================================
# Repair
# ===============================================================

# Nets that detailed routing detours came out with slews up to a quarter
# above their estimates, so slews and loads keep 30% of their limits in
# hand.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

set names_before_hold [instance_names]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
count_hold_cells $names_before_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ===============================================================
# Results
# ===============================================================

report_corners $reports/6_2_cts_timing.rpt

set summary [stage_summary]
set report  [open $reports/6_2_cts.rpt w]
puts $report [format "%-36s %10.3f ns" "partition registers, slow, late" [partition_arrival]]
puts $report [format "%-36s %10.3f ns" "top sinks, slow, late" [top_sink_arrival]]
puts $report [format "%-36s %10.3f ns" "top sinks early by, before" $top_gap]
puts $report [format "%-36s %10.3f ns" "top sinks early by, after" $top_left]
puts $report [format "%-36s %10d" "delay buffers at the top root" $top_added]
puts $report [format "%-36s %10d" "delay buffers at each tap" $tap_added]
puts $report [format "%-36s %10.3f ns" "clk_fab sinks, slow, late" [fabric_arrival]]
puts $report [format "%-36s %10.3f ns" "clk_fab early by, before" $fabric_gap]
puts $report [format "%-36s %10.3f ns" "clk_fab early by, after" $fabric_left]
puts $report [format "%-36s %10d" "delay cells after clk_fab" $fabric_added]
puts $report [format "%-36s %10d" "clock gates with split groups" [llength $split]]
puts $report ""
report_clock_arrivals $report [list max $::env(PARTITION_SLOW_LIB) "slow, late" min $::env(PARTITION_FAST_LIB) "fast, early"]
puts $report $summary
close $report

write_db $::env(RESULTS_DIR)/6_2_cts.odb
