# ---------------------------------------------------------------
# patch.tcl   Metal-only edit and route of the changed nets
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(ECO_START_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SETUP)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_COMMON)/eco_changes.tcl

set cells_before [layout_state]
set nets_before  [net_state]

# ===============================================================
# Edits
# ===============================================================

# A second pass, which routes the deferred nets of the first, has no
# edits of its own.
if {$::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
set stem $::env(ECO_STEM)

# First words of the lines of a list file, or nothing for no file
proc net_list {path} {
    set names [dict create]
    if {$path eq ""} {
        return $names
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || ![llength $line]} continue
        dict set names [lindex $line 0] 1
    }
    close $file
    return $names
}

set names [dict keys [net_list $::env(ECO_NETS)]]

# Nets whose wire the start DEF already holds cut back from the register
# pin that they lose (flow/eco2/trim.py) keep that wire and are held with
# the others; they only lose a pin.
set trimmed [net_list $::env(ECO_TRIMS)]

# Deferred nets keep their wire and are held in this session, to be routed
# in the next (ECO_DEFER).
set deferred [net_list $::env(ECO_DEFER)]

set changed {}
foreach name $names {
    set entry [$block findNet $name]
    if {$entry eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {[dict exists $trimmed $name]} {
        foreach pin [net_pins $entry] {
            if {$pin ni [dict get $nets_before [$entry getName]]} {
                error "net $name is cut back but gains pin $pin"
            }
        }
        continue
    }
    if {[dict exists $deferred $name]} continue
    lappend changed $entry
}
if {[dict size $trimmed] + [dict size $deferred] != [llength $names] - [llength $changed]} {
    error "a net cut back or deferred is not among the changed nets, or is both"
}

set changes [layout_changes $cells_before]
foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
        error "the edits left cells $kind: [lrange [dict get $changes $kind] 0 4]"
    }
}

# A changed net that only gained pins keeps its wire, and the router adds
# the branches to the new pins. A net that lost a pin loses its wire,
# which would still touch that pin.
# Deferred nets that lost a pin lose their wire here too, so that the
# held wire does not shut in the pin for the nets of this session.
set kept     {}
set stripped {}
foreach entry [concat $changed [lmap name [dict keys $deferred] {$block findNet $name}]] {
    set name [$entry getName]
    set wire [$entry getWire]
    if {$wire eq "NULL"} continue
    set lost 0
    if {[dict exists $nets_before $name]} {
        set pins [net_pins $entry]
        foreach pin [dict get $nets_before $name] {
            if {$pin ni $pins} {
                set lost 1
                break
            }
        }
    }
    if {$lost} {
        odb::dbWire_destroy $wire
        lappend stripped $name
    } else {
        lappend kept $name
    }
}

write_def $results/$stem.def

# ===============================================================
# Nets that give way at the used spares
# ===============================================================

# Release 2.1 routed over the spare groups, and the held wires leave too
# few tracks there for the new nets into the spares' pins. Nets with
# wire on met1 to met3 within ECO_GIVE_WAY um of a used spare may
# therefore move, except clock nets and nets with wire or vias on the
# fixed layers (met4 and via3), whose wires stay. With ECO_GIVE_WAY at 0
# every other net keeps its wire. Only those that the router does move
# count as rerouted.
proc wire_print {entry} {
    set wire [$entry getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set text {}
    while {[$shapes next $shape]} {
        append text "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia];"
    }
    return $text
}

set is_changed [dict create]
foreach entry $changed {
    dict set is_changed [$entry getName] 1
}

# A used spare is one that drives a new net.
set dbu     [$block getDbUnitsPerMicron]
set margin  [expr {round($::env(ECO_GIVE_WAY) * $dbu)}]
set windows {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {![dict exists $is_changed $name]} continue
        if {[dict exists $nets_before $name]} continue
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

set fixed_layers $::env(ECO_FIXED_LAYERS)
set shape        [odb::dbShape]
set yielding     [dict create]
foreach entry [expr {$margin > 0 ? [$block getNets] : {}}] {
    if {[$entry isSpecial] || [dict exists $is_changed [$entry getName]]} continue
    if {[$entry getSigType] eq "CLOCK" || [$entry getWire] eq "NULL"} continue
    set near  0
    set upper 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$entry getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set bottom [[$shape getTechVia] getBottomLayer]
            foreach layer [list $bottom [$bottom getUpperLayer] [[$shape getTechVia] getTopLayer]] {
                if {[$layer getName] in $fixed_layers} {
                    set upper 1
                }
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer in $fixed_layers} {
            set upper 1
        }
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set near 1
                break
            }
        }
    }
    if {$near && !$upper} {
        dict set yielding [$entry getName] [wire_print $entry]
    }
}

# ===============================================================
# Held nets as special wiring
# ===============================================================

# The router moves any regular wire that is in its way, so every other
# net is made special, its wire given over as special shapes, for this
# session only. The wires of the rerouted nets are spliced into
# 7_patch.def afterwards.
set held 0
foreach entry [$block getNets] {
    if {[$entry isSpecial] || [dict exists $is_changed [$entry getName]]} continue
    if {[dict exists $yielding [$entry getName]]} continue
    set wire [$entry getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $entry ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
                continue
            }
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        odb::dbWire_destroy $wire
    }
    $entry setSpecial
    foreach iterm [$entry getITerms] {
        $iterm setSpecial
    }
    incr held
}

# ===============================================================
# Route of the changed nets
# ===============================================================

# The router's top layer stays at met4, because it routes anew any net
# with wire above it, and a kept wire may reach met4. The changed and the
# moving nets are held to the layers below by set_net_routing, which the
# router may break where it finds no other way, so the splice refuses any
# change on met4 or via3. The route is not timed: a timed route gave
# critical nets more room and shut in spare pins that the access trial,
# also untimed, had found open.
set_routing_layers -signal $min_routing_layer-$::env(ECO_TOP_LAYER)
set_net_routing -layers $min_routing_layer-$::env(ECO_TOP_LAYER) \
    [concat [lmap entry $changed {$entry getName}] [dict keys $yielding]]

# set_net_routing binds the router only where it finds another way, so the
# free tracks of the fixed routing layers are also blocked around each
# changed net: over the box of its pins and ECO_BLOCK_MARGIN um more, less
# every wire of those layers that stands there, held or not, and the
# layer's spacing around it, so that no blockage comes near a wire. The
# blockages go before the layout is written.
set spacing_margin [expr {round($::env(ECO_BLOCK_SPACING) * $dbu)}]
set block_margin   [expr {round($::env(ECO_BLOCK_MARGIN) * $dbu)}]
set bin            [expr {20 * $dbu}]
set tech           [ord::get_db_tech]

# Wires and vias on each fixed routing layer, in bins of 20 um
set fixed_routing {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in $fixed_layers && [$layer getType] eq "ROUTING"} {
        lappend fixed_routing [$layer getName]
    }
}
set standing [dict create]
proc stand {layer x0 y0 x1 y1} {
    global standing bin spacing_margin
    set box [list [expr {$x0 - $spacing_margin}] [expr {$y0 - $spacing_margin}] \
                  [expr {$x1 + $spacing_margin}] [expr {$y1 + $spacing_margin}]]
    for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
        for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
            dict lappend standing $layer,$i,$j $box
        }
    }
}
proc via_on {via layer} {
    expr {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer}
}
foreach entry [$block getNets] {
    foreach special [$entry getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach layer $fixed_routing {
                    if {[via_on $via $layer]} { stand $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
                }
            } elseif {[[$box getTechLayer] getName] in $fixed_routing} {
                stand [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$entry getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            foreach layer $fixed_routing {
                if {[via_on [$shape getTechVia] $layer]} {
                    stand $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $fixed_routing} {
            stand [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# An area less the windows, in columns cut at every window edge
proc free_boxes {area windows} {
    lassign $area x0 y0 x1 y1
    set edges [list $x0 $x1]
    set inside {}
    foreach box $windows {
        if {[lindex $box 0] >= $x1 || [lindex $box 2] <= $x0 || [lindex $box 1] >= $y1 || [lindex $box 3] <= $y0} continue
        lappend inside $box
        lappend edges [expr {max($x0, [lindex $box 0])}] [expr {min($x1, [lindex $box 2])}]
    }
    set edges [lsort -integer -unique $edges]
    set free {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $inside {
            if {[lindex $box 0] < $right && [lindex $box 2] > $left} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set bottom $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $left $bottom $right [expr {min($low, $y1)}]]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend free [list $left $bottom $right $y1]
        }
    }
    return $free
}

set core [$block getCoreArea]
set blockages {}
foreach entry $changed {
    set xs {}
    set ys {}
    foreach iterm [$entry getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set area [list [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $block_margin)}] \
                   [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $block_margin)}] \
                   [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $block_margin)}] \
                   [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $block_margin)}]]
    foreach layer $fixed_routing {
        set windows {}
        for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
            for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
                if {[dict exists $standing $layer,$i,$j]} {
                    lappend windows {*}[dict get $standing $layer,$i,$j]
                }
            }
        }
        foreach box [free_boxes $area [lsort -unique $windows]] {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        }
    }
}
puts "fixed layers: [llength $blockages] blockages around [llength $changed] changed nets"

# The held wires fill most tracks of the global router's cells, which
# count them as blocked whole, so its overflow is expected. The detailed
# router sees the real gaps.
# A session with every changed net held routes nothing.
set drc_report $reports/${stem}_drc.rpt
file delete $drc_report
if {[llength $changed]} {
    global_route -allow_congestion
    for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES)} {incr pass} {
        detailed_route -output_drc $drc_report -bridge_antennas -no_timing {*}$::env(ECO_ROUTE_OPTIONS) \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
        if {[route_violations $drc_report] == 0} break
    }
}

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

set antennas 0
foreach entry $changed {
    incr antennas [check_antennas -net [$entry getName]]
}

set moved {}
dict for {name print} $yielding {
    if {[wire_print [$block findNet $name]] ne $print} {
        lappend moved $name
    }
}
set rerouted [concat [lmap entry $changed {$entry getName}] $moved]
set file [open $results/${stem}_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file

# DEF cannot hold a special rectangle that is odd in both directions, as
# some patches are, so the held shapes go before the routed nets are
# written.
foreach entry [$block getNets] {
    if {![$entry isSpecial] || [$entry getSigType] in {POWER GROUND}} continue
    foreach special [$entry getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $results/${stem}_routed.def

# ===============================================================
# Results
# ===============================================================

set changes [layout_changes $cells_before]
set lines [list \
    [format "%-24s %12d" "changed nets"       [llength $changed]] \
    [format "%-24s %12d" "wires kept"         [llength $kept]] \
    [format "%-24s %12d" "wires removed"      [llength $stripped]] \
    [format "%-24s %12d" "wires cut back"     [dict size $trimmed]] \
    [format "%-24s %12d" "nets deferred"      [dict size $deferred]] \
    [format "%-24s %12d" "spare windows"      [llength $windows]] \
    [format "%-24s %12d" "nets free to move"  [dict size $yielding]] \
    [format "%-24s %12d" "nets moved"         [llength $moved]] \
    [format "%-24s %12d" "held nets"          $held] \
    [format "%-24s %12d" "cells added"        [llength [dict get $changes added]]] \
    [format "%-24s %12d" "cells removed"      [llength [dict get $changes removed]]] \
    [format "%-24s %12d" "cells resized"      [llength [dict get $changes resized]]] \
    [format "%-24s %12d" "cells moved"        [llength [dict get $changes moved]]] \
    [format "%-24s %12d" "router violations"  [route_violations $drc_report]] \
    [format "%-24s %12d" "antenna violations" $antennas]]
set report [open $reports/$stem.rpt w]
puts $report [join $lines "\n"]
close $report

set file [open $reports/${stem}_moved.txt w]
puts $file [join $moved "\n"]
close $file

# The report is written first, so that a failed route still leaves its
# figures.
if {[route_violations $drc_report] > 0 || $antennas > 0} {
    error "[route_violations $drc_report] router violations and $antennas antenna violations are left, see $drc_report"
}
