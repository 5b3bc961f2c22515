# ---------------------------------------------------------------
# htree.tcl   Drawn clk_vec H-tree from the port to the partitions
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_place.odb
source $::env(FLOW_COMMON)/open.tcl

set db   [ord::get_db]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set grid [$tech getManufacturingGrid]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ===============================================================
# Ends of the tree
# ===============================================================

set port_net  [[$block findBTerm $vector_clock_port] getNet]

set centre_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y  [expr {([$die yMin] + [$die yMax]) / 2}]

# Each partition's clock pin, by side of the die
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set pin [$inst findITerm $vector_clock_port]
    set box [$pin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x < $centre_x ? "west" : "east"}][expr {$y > $centre_y ? "_north" : "_south"}]
    set edge [expr {$y > $centre_y ? [$box yMin] : [$box yMax]}]
    dict set taps $side [list $inst $pin $x $y $edge]
}
if {[lsort [dict keys $taps]] ne {east_north east_south west_north west_south}} {
    error "expected one partition in each quarter, found [dict keys $taps]"
}

# The legs are mirror images only if the taps are: each pair across the
# spine and each pair across the midline.
foreach {one other axis} {west_north east_north 2 west_south east_south 2 west_north west_south 3 east_north east_south 3} {
    set a [dict get $taps $one]
    set b [dict get $taps $other]
    set middle [expr {$axis == 2 ? $centre_x : $centre_y}]
    set across [expr {5 - $axis}]
    if {[lindex $a $axis] + [lindex $b $axis] != 2 * $middle || [lindex $a $across] != [lindex $b $across]} {
        error "partition taps $one and $other are no mirror images about the die centre"
    }
}
set west_x  [lindex [dict get $taps west_north] 2]
set east_x  [lindex [dict get $taps east_north] 2]
set north_y [lindex [dict get $taps west_north] 3]
set south_y [lindex [dict get $taps west_south] 3]

# ===============================================================
# Tracks clear of the supply straps
# ===============================================================

set straps [dict create]
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend straps [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Whether a wire of half width reach along the track at position, from
# low to high in the other direction, keeps its spacing to every strap.
proc clear_track {layer position low high reach} {
    global straps tech
    if {![dict exists $straps $layer]} {
        return 1
    }
    set room [expr {$reach + [[$tech findLayer $layer] getSpacing]}]
    set upright [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    foreach box [dict get $straps $layer] {
        lassign $box x0 y0 x1 y1
        if {!$upright} {
            lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
        }
        if {$x1 + $room <= $position || $x0 - $room >= $position} continue
        if {$y1 <= $low || $y0 >= $high} continue
        return 0
    }
    return 1
}

# The track nearest to want on which a wire from low to high is clear.
# An upright track's mirror about the die centre must be clear as well,
# since the east half of the tree mirrors the west half.
proc free_track {layer want low high reach} {
    global block tech centre_x
    set tracks  [$block findTrackGrid [$tech findLayer $layer]]
    set upright [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set core    [$block getCoreArea]
    if {$upright} {
        lassign [$tracks getGridPatternX 0] origin count step
        lassign [list [$core xMin] [$core xMax]] first_edge last_edge
    } else {
        lassign [$tracks getGridPatternY 0] origin count step
        lassign [list [$core yMin] [$core yMax]] first_edge last_edge
    }
    set first [expr {round(double($want - $origin) / $step)}]
    for {set offset 0} {$offset < $count} {incr offset} {
        foreach index [list [expr {$first - $offset}] [expr {$first + $offset}]] {
            set position [expr {$origin + $index * $step}]
            set mirror   [expr {$upright ? 2 * $centre_x - $position : $position}]
            if {$position - $reach < $first_edge || $position + $reach > $last_edge} continue
            if {[clear_track $layer $position $low $high $reach] &&
                [clear_track $layer $mirror $low $high $reach]} {
                return $position
            }
        }
    }
    error "no clear $layer track near [microns $want]"
}

# A track's reach is the larger of its widest via and its wire with the
# free tracks that routing keeps beside it.
set reach [dict create]
foreach name $htree_vias {
    set via [$tech findVia $name]
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set half  [expr {max([$box dx], [$box dy]) / 2}]
        if {![dict exists $reach $layer] || [dict get $reach $layer] < $half} {
            dict set reach $layer $half
        }
    }
}
foreach layer [list $htree_trunk_layer $htree_leg_layer $htree_branch_layer] {
    set wire [expr {[[$tech findLayer $layer] getWidth] / 2 + round($htree_clearance * $dbu)}]
    dict set reach $layer [expr {max([dict get $reach $layer], $wire)}]
}

set leg_y    [free_track $htree_leg_layer $centre_y $west_x $east_x [dict get $reach $htree_leg_layer]]
set branch_x [free_track $htree_branch_layer $west_x $south_y $north_y [dict get $reach $htree_branch_layer]]

# ===============================================================
# Buffer places
# ===============================================================

set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free place in a row nearest to a cell's centre at x and y, clear
# of fixed cells, taps and the tree's buffers already placed. Returns the
# left edge, the bottom and the row's orientation.
proc free_place {master x y} {
    global block fixed
    set width [$master getWidth]
    set rows  {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend rows [list $row [expr {abs([$box yMin] - $y)}]]
    }
    foreach entry [lsort -integer -index 1 $rows] {
        set row   [lindex $entry 0]
        set box   [$row getBBox]
        set site  [$row getSpacing]
        set taken [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
        set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 100} {incr step} {
            foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                set clear 1
                foreach span $taken {
                    if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    dict lappend fixed [$box yMin] [list $left $right]
                    return [list $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    error "no free place for [$master getName] near ([microns $x], [microns $y])"
}

# The point at which a pin is joined, in the master's own frame: the
# centre of its widest shape.
proc pin_offset {master pin} {
    set best {}
    set size -1
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set narrow [expr {min([$box dx], [$box dy])}]
            if {$narrow > $size} {
                set size $narrow
                set best $box
            }
        }
    }
    return [list [expr {([$best xMin] + [$best xMax]) / 2}] [expr {([$best yMin] + [$best yMax]) / 2}]]
}

# Vias stand on the manufacturing grid, which a shape's centre may miss.
proc pin_point {inst pin} {
    global grid
    set point [odb::Point {*}[pin_offset [$inst getMaster] $pin]]
    [$inst getTransform] apply $point
    return [list [expr {round(double([$point getX]) / $grid) * $grid}] \
                 [expr {round(double([$point getY]) / $grid) * $grid}]]
}

# Places a buffer with the named pin near x in the row nearest y. A
# mirrored buffer is flipped about its upright axis, so that the east half
# of the tree is the mirror image of the west half.
proc place_buffer {name pin x y mirrored} {
    global block buffer_master
    set width [$buffer_master getWidth]
    set along [lindex [pin_offset $buffer_master $pin] 0]
    if {$mirrored} {
        set along [expr {$width - $along}]
    }
    lassign [free_place $buffer_master [expr {$x - $along + $width / 2}] $y] left bottom orient
    if {$mirrored} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    return $inst
}

set buffer_master [$db findMaster $htree_buffer]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_reach   [dict get $reach $htree_trunk_layer]

# Every pin meets its track by a jog of a few microns on the jog layer,
# which the jog layer's minimum area asks for. The jogs of one buffer's
# two pins run apart, never across the other pin.
set jog [expr {round($htree_jog * $dbu)}]

# The centre buffer's output stands at the die centre, so that both legs
# start alike. Its input and the top tree's root hang on the trunk west
# of it; the root buffer meets the trunk from the west at the north end.
set centre [place_buffer clk_vec_htree_centre X [expr {$centre_x - $jog}] $centre_y 0]
lassign [pin_point $centre A] centre_ax centre_ay
set trunk_x [free_track $htree_trunk_layer [expr {$centre_ax - $jog}] $centre_y [$die yMax] $trunk_reach]
set top  [place_buffer $htree_top_root A [expr {$trunk_x + $jog}] [expr {$centre_y - 2 * $row_height}] 0]
set root [place_buffer clk_vec_htree_root X [expr {$trunk_x - $jog}] [expr {[$die yMax] - $row_height}] 0]

lassign [pin_point $centre X] centre_xx centre_xy
set stub_x [free_track $htree_trunk_layer [expr {$centre_xx + $jog}] $centre_xy $leg_y $trunk_reach]

# Each branch buffer lies west of its track on the west side, and its
# mirror image on the east. The leg drops to its input beyond it.
set branches    [dict create]
set tap_buffers [dict create]
set drops       [dict create]
foreach side {west east} {
    set mirrored [expr {$side eq "east"}]
    set toward   [expr {$mirrored ? 1 : -1}]
    set track    [expr {$mirrored ? 2 * $centre_x - $branch_x : $branch_x}]
    set branch   [place_buffer clk_vec_htree_$side X [expr {$track + $toward * $jog}] $centre_y $mirrored]
    dict set branches $side $branch
    lassign [pin_point $branch A] ax ay
    dict set drops $side [expr {$mirrored ? 2 * $centre_x - [dict get $drops west] : \
        [free_track $htree_trunk_layer [expr {$ax - $jog}] $ay $leg_y $trunk_reach]}]

    # Each tap buffer takes the first row clear of its partition's halo.
    foreach row {north south} {
        lassign [dict get $taps ${side}_$row] partition pin x y edge
        set bottom [expr {$row eq "north" ? $edge - round($macro_halo * $dbu) - $row_height : $edge + round($macro_halo * $dbu)}]
        dict set tap_buffers ${side}_$row [place_buffer clk_vec_htree_${side}_$row A \
            [expr {$track + $toward * $jog}] $bottom $mirrored]
    }
}

# ===============================================================
# Nets
# ===============================================================

proc new_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    foreach {inst pin} $loads {
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# The port now drives the root buffer alone. The partitions move to the
# taps, and the top's own sinks to the net that its tree is built on.
set top_net [odb::dbNet_create $block $htree_top_net]
$top_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] ne $partition_master} {
        $iterm connect $top_net
    }
}
[$root findITerm A] connect $port_net
[$top findITerm X] connect $top_net

set trunk_net [new_net clk_vec_htree_trunk $root [list $centre A $top A]]
set leg_net   [new_net clk_vec_htree_legs $centre [list [dict get $branches west] A [dict get $branches east] A]]
set branch_nets [dict create]
foreach side {west east} {
    dict set branch_nets $side [new_net clk_vec_htree_branch_$side [dict get $branches $side] \
        [list [dict get $tap_buffers ${side}_north] A [dict get $tap_buffers ${side}_south] A]]
    foreach row {north south} {
        lassign [dict get $taps ${side}_$row] partition pin
        new_net clk_vec_tap_${side}_$row [dict get $tap_buffers ${side}_$row] [list $partition $vector_clock_port]
    }
}

# ===============================================================
# Wires
# ===============================================================

set pin_vias  [lrange $htree_vias 0 end-1]
set upper_via [$tech findVia [lindex $htree_vias end]]

# A jog shorter than this would break the jog layer's minimum area.
set shortest_jog [expr {round(1.0 * $dbu)}]
proc check_jog {inst pin x track} {
    if {abs($x - $track) < $::shortest_jog} {
        error "jog of [$inst getName]/$pin to its track is [microns [expr {abs($x - $track)}]] um"
    }
}

# From a cell pin up the via stack, along the jog to the track and onto
# the track's layer. The encoder stays on that layer at the track.
proc pin_to_track {encoder inst pin track} {
    global tech pin_vias htree_jog_layer
    lassign [pin_point $inst $pin] x y
    check_jog $inst $pin $x $track
    $encoder newPath [[$tech findVia [lindex $pin_vias 0]] getBottomLayer] ROUTED
    $encoder addPoint $x $y
    $encoder addITerm [$inst findITerm $pin]
    foreach name $pin_vias {
        set via [$tech findVia $name]
        if {[[$via getBottomLayer] getName] eq $htree_jog_layer} {
            $encoder addPoint $track $y
        }
        set junction [$encoder addTechVia $via]
    }
    return $junction
}

# From a junction on a track, level with the pin, down the via stack to
# the pin.
proc track_to_pin {encoder junction track inst pin} {
    global tech pin_vias htree_jog_layer
    lassign [pin_point $inst $pin] x y
    check_jog $inst $pin $x $track
    $encoder newPath $junction ROUTED
    foreach name [lreverse $pin_vias] {
        set via [$tech findVia $name]
        $encoder addTechVia $via
        if {[[$via getBottomLayer] getName] eq $htree_jog_layer} {
            $encoder addPoint $x $y
        }
    }
    $encoder addITerm [$inst findITerm $pin]
}

set encoder [odb::dbWireEncoder]

# Trunk: root down the spine to the centre buffer and the top tree's root
$encoder begin [odb::dbWire_create $trunk_net]
pin_to_track $encoder $root X $trunk_x
set centre_joint [$encoder addPoint $trunk_x $centre_ay]
set top_joint    [$encoder addPoint $trunk_x [lindex [pin_point $top A] 1]]
track_to_pin $encoder $centre_joint $trunk_x $centre A
track_to_pin $encoder $top_joint $trunk_x $top A
$encoder end

# Legs: centre up to the midline and out to both branch buffers
$encoder begin [odb::dbWire_create $leg_net]
pin_to_track $encoder $centre X $stub_x
$encoder addPoint $stub_x $leg_y
set middle [$encoder addTechVia $upper_via]
foreach side {west east} {
    set branch [dict get $branches $side]
    set drop   [dict get $drops $side]
    $encoder newPath $middle ROUTED
    $encoder addPoint $drop $leg_y
    $encoder addTechVia $upper_via
    set joint [$encoder addPoint $drop [lindex [pin_point $branch A] 1]]
    track_to_pin $encoder $joint $drop $branch A
}
$encoder end

# Branches: each branch buffer up and down its channel to two taps
foreach side {west east} {
    set track [expr {$side eq "west" ? $branch_x : 2 * $centre_x - $branch_x}]
    $encoder begin [odb::dbWire_create [dict get $branch_nets $side]]
    set start [pin_to_track $encoder [dict get $branches $side] X $track]
    foreach row {north south} {
        set tap [dict get $tap_buffers ${side}_$row]
        $encoder newPath $start ROUTED
        set joint [$encoder addPoint $track [lindex [pin_point $tap A] 1]]
        track_to_pin $encoder $joint $track $tap A
    }
    $encoder end
}

# ===============================================================
# Protection
# ===============================================================

# Repair and routing leave the drawn nets and their buffers as they are,
# the top tree's root included, whose input the trunk reaches.
set htree_insts [concat [list $root $centre $top] [dict values $branches] [dict values $tap_buffers]]
set htree_nets  [concat [list $trunk_net $leg_net] [dict values $branch_nets]]
foreach inst $htree_insts {
    set_dont_touch [$inst getName]
}
foreach net $htree_nets {
    set_dont_touch [$net getName]
}

global_connect

# Cells under the new buffers give way.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose

# ===============================================================
# Results
# ===============================================================

set report [open $::env(REPORTS_DIR)/6_1_htree.rpt w]
puts $report [format "%-30s %10.2f um" "trunk track x" [microns $trunk_x]]
puts $report [format "%-30s %10.2f um" "leg track y" [microns $leg_y]]
puts $report [format "%-30s %10.2f %10.2f um" "branch tracks x" [microns $branch_x] [microns [expr {2 * $centre_x - $branch_x}]]]
puts $report [format "%-30s %10.2f %10.2f um" "leg drops x" [microns [dict get $drops west]] [microns [dict get $drops east]]]
puts $report ""
puts $report [format "%-30s %-26s %10s %10s %s" buffer cell x y orientation]
foreach inst $htree_insts {
    lassign [$inst getLocation] x y
    puts $report [format "%-30s %-26s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient]]
}
close $report

write_db $::env(RESULTS_DIR)/6_1_htree.odb
