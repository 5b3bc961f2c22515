# ---------------------------------------------------------------
# scan_stitch.tcl   Top scan chains stitched by clock and location
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_1_global.odb
source $::env(FLOW_COMMON)/open.tcl

set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set strip [expr {$scan_strip_rows * [$site getHeight]}]

# ===============================================================
# Scan flip-flops by clock
# ===============================================================

# The clock port behind a clock pin, found through clock gates and
# buffers. The tree is not built yet, so the walk is short.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no gate or buffer"
        }
        set net [$next getNet]
    }
    error "clock pin of [[$iterm getInst] getName] reaches no port"
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked by $clock, which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# ===============================================================
# Chain order
# ===============================================================

# The flops of a clock are cut into equal column bands, one for each of
# its chains. A chain climbs the west half of its band strip by strip,
# turning at each strip's end, and comes down the east half, so that both
# of its ends lie in the south band.
proc chain_order {band strip} {
    set xs     [lmap flop $band { lindex $flop 1 }]
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set top    [tcl::mathfunc::max {*}[lmap flop $band { expr {[lindex $flop 2] / $strip} }]]
    set keyed  {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / $strip}]
        if {$x < $middle} {
            set step $row
        } else {
            set step [expr {2 * $top + 1 - $row}]
        }
        set along [expr {$step % 2 ? -$x : $x}]
        lappend keyed [list $inst $step $along]
    }
    lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $flop 0 }
}

set chains [dict create]
dict for {clock numbers} $scan_chains {
    if {![dict exists $flops $clock]} {
        error "clock $clock has chains $numbers but no scan flops"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count   [llength $members]
    set bands   [llength $numbers]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set order [chain_order [lrange $members $first $last] $strip]

        # A synchronizer's first stage may be metastable, so it never ends a
        # chain: the last flop that is not one is moved to the end.
        for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
            if {![string match $sync_first_stage [[lindex $order $end] getName]]} break
        }
        if {$end < 0} {
            error "a $clock chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        dict set chains [lindex $numbers $band] $order
    }
}

# ===============================================================
# Stitch
# ===============================================================

set buffer_master [$db findMaster $scan_out_buffer]

dict for {chain order} $chains {
    set in_bterm  [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set in_net    [$in_bterm getNet]
    set out_net   [$out_bterm getNet]

    # Remove the feed-through that stands in for the chain in the RTL,
    # a wire or a buffer between the two ports.
    if {$out_net eq $in_net} {
        $out_bterm disconnect
        set out_net [odb::dbNet_create $block "${scan_out_port}_chain_$chain"]
        $out_bterm connect $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set feed [$iterm getInst]
            foreach input_iterm [$feed getITerms] {
                if {[$input_iterm isInputSignal] && [$input_iterm getNet] ne $in_net} {
                    error "$scan_out_port\[$chain\] is driven by [$feed getName], which is no feed-through"
                }
            }
            odb::dbInst_destroy $feed
            break
        }
    }

    set previous $in_net
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
}

global_connect

# ===============================================================
# Results
# ===============================================================

set report  [open $::env(REPORTS_DIR)/5_2_stitch.rpt w]
set listing [open $::env(RESULTS_DIR)/5_2_scan_chains.txt w]
puts $report [format "%-6s %-8s %6s %12s  %-44s %s" chain clock flops "wire (um)" first last]
foreach chain [lsort -integer [dict keys $chains]] {
    set order  [dict get $chains $chain]
    set clock  [clock_port [[lindex $order 0] findITerm CLK]]
    set length 0
    lassign [[$block findBTerm "$scan_in_port\[$chain\]"] getFirstPinLocation] found px py
    foreach inst $order {
        lassign [$inst getLocation] x y
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        lassign [list $x $y] px py
        puts $listing "$chain [$inst getName]"
    }
    puts $report [format "%-6d %-8s %6d %12.0f  %-44s %s" $chain $clock [llength $order] \
        [expr {double($length) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
close $report

write_db $::env(RESULTS_DIR)/5_2_stitch.odb
