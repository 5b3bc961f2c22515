# ---------------------------------------------------------------
# clock_arrivals.tcl   clk_vec arrivals at taps, partitions and sinks
# ---------------------------------------------------------------

# The partition's registers lie behind its tap by its own tree, whose
# shortest and longest paths its Liberty view gives against the slew at
# its clock pin. Their mean at the tap's slew is its internal latency.
proc table_at {axis values at} {
    set axis   [split $axis ,]
    set values [split $values ,]
    set last   [expr {[llength $axis] - 1}]
    for {set i 0} {$i < $last - 1} {incr i} {
        if {$at <= [lindex $axis [expr {$i + 1}]]} break
    }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc internal_latency {lib_file pin slew} {
    set source [open $lib_file r]
    set text   [read $source]
    close $source
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    set paths {}
    foreach kind {min max} {
        set path [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $path $block -> template values]} {
            error "$lib_file gives no ${kind}_clock_tree_path for $pin"
        }
        set index [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $index $text -> axis]} {
            error "$lib_file has no template $template"
        }
        lappend paths [table_at $axis $values $slew]
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late (max) or early (min) arrivals at the partitions' registers, from
# the view of the same corner, and at the top's own registers, clock gates
# and SRAM clock pins.
proc partition_arrivals {edge lib} {
    global partition_master vector_clock_port
    set arrivals {}
    foreach inst [get_cells -filter "ref_name == $partition_master" *] {
        set pin  [get_pins [get_full_name $inst]/$vector_clock_port]
        set slew [get_property $pin slew_${edge}_rise]
        lappend arrivals [expr {[get_property $pin arrival_${edge}_rise] + \
            [internal_latency $lib $vector_clock_port $slew]}]
    }
    return $arrivals
}

proc top_sink_arrivals {edge} {
    set arrivals {}
    foreach pin [all_registers -clock $::vector_clock_port -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition_master} continue
        lappend arrivals [get_property $pin arrival_${edge}_rise]
    }
    return $arrivals
}

# Tap arrivals and the arrivals at both kinds of sink, for each edge and
# view given as a list of edge, Liberty file and name.
proc report_clock_arrivals {report cases} {
    global partition_master vector_clock_port
    puts $report [format "%-24s %12s %12s %10s" "tap pin" "late" "early" "slew"]
    foreach inst [get_cells -filter "ref_name == $partition_master" *] {
        set pin [get_pins [get_full_name $inst]/$vector_clock_port]
        puts $report [format "%-24s %12.3f %12.3f %10.3f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $pin slew_max_rise]]
    }
    puts $report ""
    puts $report [format "%-28s %10s %10s %10s" "clk_vec arrivals" least mean most]
    foreach {edge lib name} $cases {
        set top  [top_sink_arrivals $edge]
        set part [partition_arrivals $edge $lib]
        set all  [concat $top $part]
        puts $report [format "%-28s %10.3f %10.3f %10.3f" "top sinks, $name" \
            [tcl::mathfunc::min {*}$top] [mean $top] [tcl::mathfunc::max {*}$top]]
        puts $report [format "%-28s %10.3f %10.3f %10.3f" "partitions, $name" \
            [tcl::mathfunc::min {*}$part] [mean $part] [tcl::mathfunc::max {*}$part]]
        puts $report [format "%-28s %10.3f" "spread, $name" \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    puts $report ""
}
