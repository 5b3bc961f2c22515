# ---------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top and its partitions
# ---------------------------------------------------------------

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set check     flat_timing_${mode}_$corner
set report    $::env(FLAT_REPORT)
set arrivals  $::env(FLAT_ARRIVALS)
set instances {u_quad0 u_quad1 u_quad2 u_quad3}

proc verdict {status figure {reason ""}} {
    puts [string trimright "$status $::check $figure $reason"]
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc ns {seconds} {
    format %+.3f [sta::time_sta_ui $seconds]
}

# ===============================================================
# Inputs
# ===============================================================

set inputs [dict create \
    cell_lib          $::env(FLAT_CELL_LIB) \
    sram_lib          $::env(FLAT_SRAM_LIB) \
    partition_netlist $::env(FLAT_PARTITION_NETLIST) \
    partition_spef    $::env(FLAT_PARTITION_SPEF) \
    top_netlist       $::env(FLAT_TOP_NETLIST) \
    top_spef          $::env(FLAT_TOP_SPEF) \
    constraints       $::env(FLAT_SDC)]

set missing {}
dict for {role path} $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    verdict FAIL - "missing [join $missing {, }]"
}

file mkdir [file dirname $report] [file dirname $arrivals]
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner"
dict for {role path} $inputs {
    puts $out [format "  %-18s %s" $role $path]
}

# ===============================================================
# Netlists
# ===============================================================

read_liberty [dict get $inputs cell_lib]
read_liberty [dict get $inputs sram_lib]
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design xtc_top

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        verdict FAIL - "$instance is not linked to the partition netlist"
    }
}

# Fill and tap cells have no timing view and stay black boxes. Any other
# cell without one would drop its paths from the report unseen.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[llength [get_lib_cells -quiet -of_objects $cell]]} continue
    if {[string match {sky130_fd_sc_hd__fill_*} [get_property $cell ref_name]]} continue
    if {[string match {sky130_fd_sc_hd__tapvpwrvgnd_*} [get_property $cell ref_name]]} continue
    lappend unknown [get_full_name $cell]
}
if {[llength $unknown]} {
    verdict FAIL - "[llength $unknown] cells without a timing view, first [lindex $unknown 0]"
}

# ===============================================================
# Parasitics
# ===============================================================

proc read_parasitics {} {
    read_spef [dict get $::inputs top_spef]
    foreach instance $::instances {
        read_spef -path $instance [dict get $::inputs partition_spef]
    }
}
read_parasitics

# ===============================================================
# Constraints
# ===============================================================

# The port delays refer to the register nearest the mean clock arrival,
# which the constraints find only on a built tree.
set ::clock_tree_built 1
read_sdc [dict get $inputs constraints]
set_propagated_clock [all_clocks]

# Port loads set by the constraints count only from the next parasitics
# read. Reading the top alone again drops the partitions' share of the
# nets that cross the boundary, so every level is read again.
read_parasitics

# ===============================================================
# Annotation
# ===============================================================

# A driver without parasitics passes only where its net has no load, as
# on unused inputs and the spare output of tie cells.
proc has_load {name} {
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $ports] > 0}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
        if {$section eq ""} {
            verdict FAIL - "annotation report not understood: $line"
        }
        if {$section eq "partial" || [has_load $driver]} {
            lappend unannotated $driver
        }
    } elseif {[string trim $line] ne ""} {
        verdict FAIL - "annotation report not understood: $line"
    }
}
puts $out "\nDrivers without parasitics on a loaded net: [llength $unannotated]"
foreach driver [lrange $unannotated 0 19] {
    puts $out "  $driver"
}
if {$section ne "partial"} {
    verdict FAIL - "annotation report has no partial section"
}

# ===============================================================
# Slack
# ===============================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts $out "\nSlack (ns)"
puts $out [format "  %-14s %10.3f" "setup WNS" $setup_wns]
puts $out [format "  %-14s %10.3f" "setup TNS" $setup_tns]
puts $out [format "  %-14s %10.3f" "hold WNS"  $hold_wns]
puts $out [format "  %-14s %10.3f" "hold TNS"  $hold_tns]

# ===============================================================
# Worst paths
# ===============================================================

proc side {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_quad\d)/} $name -> instance]} {
        return $instance
    }
    return top
}

foreach {delay title} {max setup min hold} {
    puts $out "\nWorst $title endpoints"
    puts $out [format "  %8s  %-8s %-8s %s" slack from to "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set path  [$path_end path]
        set start [[$path start_path] pin]
        puts $out [format "  %8.3f  %-8s %-8s %s -> %s" [sta::time_sta_ui [$path_end slack]] \
            [side $start] [side [$path pin]] [get_full_name $start] [get_full_name [$path pin]]]
    }
}

# ===============================================================
# Paths across the partition boundary
# ===============================================================

proc crossing_paths {delay instance count {directions {input output}}} {
    set found {}
    foreach direction $directions {
        set pins [get_pins -filter "direction == $direction" "$instance/*"]
        foreach path_end [find_timing_paths -through $pins -path_delay $delay \
                              -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            set path  [$path_end path]
            set start [[$path start_path] pin]
            lappend found [list [sta::time_sta_ui [$path_end slack]] \
                [side $start] [side [$path pin]] [get_full_name $start] [get_full_name [$path pin]]]
        }
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

proc print_paths {title paths} {
    puts $::out "\n$title"
    puts $::out [format "  %8s  %-8s %-8s %s" slack from to "startpoint -> endpoint"]
    foreach path $paths {
        lassign $path slack from to start end
        puts $::out [format "  %8.3f  %-8s %-8s %s -> %s" $slack $from $to $start $end]
    }
}

foreach {delay title} {max setup min hold} {
    set paths [crossing_paths $delay u_quad* 10]
    print_paths "Worst $title paths across the partition boundary" $paths
    if {![llength $paths]} {
        verdict FAIL - "no timed path crosses the partition boundary"
    }
    set crossing_$title [lindex $paths 0 0]

    # Each placement of the partition on its own, into it and out of it
    foreach instance $instances {
        foreach direction {input output} way {into "out of"} {
            set paths [crossing_paths $delay $instance 2 $direction]
            print_paths "Worst $title paths $way $instance" $paths
            if {![llength $paths]} {
                verdict FAIL - "no timed path runs $way $instance"
            }
        }
    }
}

# ===============================================================
# SRAM paths
# ===============================================================

# Read data leave the SRAMs after the falling edge and are held past the
# next rising edge, and their inputs are captured on the rising one. In shift mode the SRAMs are held deselected,
# so only the functional session must find these paths.
set sram_inputs [get_pins -quiet {u_table*.u_sram/addr* u_table*.u_sram/din* u_table*.u_sram/csb* u_table*.u_sram/web* u_table*.u_sram/wmask*}]
set sram_outputs [get_pins -quiet u_table*.u_sram/dout*]

proc worst_sram_path {delay args} {
    set path_ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    set path [$path_end path]
    list [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]
}

puts $out "\nWorst SRAM paths"
puts $out [format "  %-12s %8s  %s" class slack "startpoint -> endpoint"]
set sram_figure ""
foreach {class delay way pins} [list read max -through $sram_outputs read_hold min -through $sram_outputs \
                                      input_setup max -to $sram_inputs input_hold min -to $sram_inputs] {
    set worst {}
    if {[llength $pins]} {
        set worst [worst_sram_path $delay $way $pins]
    }
    if {![llength $worst]} {
        if {$mode eq "func"} {
            verdict FAIL - "no timed SRAM $class path"
        }
        puts $out [format "  %-12s %8s" $class none]
        continue
    }
    lassign $worst slack start end
    puts $out [format "  %-12s %8.3f  %s -> %s" $class $slack $start $end]
    append sram_figure [format ", SRAM %s %+.3f" $class $slack]
}

# ===============================================================
# Clock arrivals
# ===============================================================

# Each line holds the early and late arrival of the clock's active edge at
# one clock pin, counted from that edge at the clock's source, so that a
# sink clocked on the falling edge compares with the rest. An SRAM samples
# its inputs on the rising edge and is listed for that edge alone, although
# its view also launches read data on the falling one. Taps are the
# partition's first cells on clk_vec.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set listed [dict create]
    foreach {edge transition index} {-rise_clock rise 0 -fall_clock fall 1} {
        set offset [expr {[lindex [$clock waveform] $index] * 1e9}]
        foreach pin [all_registers -clock_pins -edge_triggered $edge $clock] {
            if {[dict exists $listed [get_full_name $pin]]} continue
            dict set listed [get_full_name $pin] 1
            set cell [get_cells -of_objects $pin]
            set kind [expr {[string match sky130_fd_sc_hd__* [get_property $cell ref_name]] ? "register" : "macro"}]
            lappend lines [format "%-8s %-8s %-8s %10.4f %10.4f  %s" $kind $name [side $pin] \
                [expr {[get_property $pin arrival_min_$transition] - $offset}] \
                [expr {[get_property $pin arrival_max_$transition] - $offset}] \
                [get_full_name $pin]]
        }
    }
}
foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk_vec]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        lappend lines [format "%-8s %-8s %-8s %10.4f %10.4f  %s" tap clk_vec $instance \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
set file [open $arrivals w]
puts $file "# kind    clock    instance      early       late  pin"
puts $file [join $lines "\n"]
close $file

# ===============================================================
# Verdict
# ===============================================================

close $out
set figure [format "setup %+.3f ns (TNS %.3f), hold %+.3f ns (TNS %.3f), crossing setup %+.3f hold %+.3f" \
    $setup_wns $setup_tns $hold_wns $hold_tns $crossing_setup $crossing_hold]$sram_figure
if {[llength $unannotated]} {
    verdict FAIL $figure "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
if {$setup_wns < 0 || $hold_wns < 0} {
    verdict FAIL $figure "negative slack"
}
verdict PASS $figure
