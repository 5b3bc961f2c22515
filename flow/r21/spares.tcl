# ---------------------------------------------------------------
# spares.tcl   Spare cell groups after global placement
# ---------------------------------------------------------------

# Sourced by a level's global placement stage once the placer has run,
# with $spare_regions set to the rectangles (um) that may hold groups.
# Each group stands in a few rows of at most spare_row_width. Each region
# is cut into the fewest equal boxes whose half diagonal, plus the group's
# own half diagonal, is within spare_reach, so that every register of the
# region lies within spare_reach of every cell type of the group at the
# centre of its box.

set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set members    [concat [list $spare_tie 1] $spare_cells [list $spare_flop 1]]

# ===============================================================
# Group size
# ===============================================================

set row_limit [expr {round($spare_row_width * $dbu)}]
set group_rows 1
set group_width 0
set used 0
foreach {cell count} $members {
    set master [$db findMaster $spare_library$cell]
    if {$master eq "NULL"} {
        error "spare cell $spare_library$cell is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
        if {$used + [$master getWidth] > $row_limit} {
            incr group_rows
            set used 0
        }
        incr used [$master getWidth]
        set group_width [expr {max($group_width, $used)}]
    }
}
set group_radius [expr {hypot($group_width / 2.0, $group_rows * $row_height / 2.0) / $dbu}]
set box_reach    [expr {$spare_reach - $group_radius}]

# ===============================================================
# Group centres
# ===============================================================

set centres {}
foreach region $spare_regions {
    lassign $region x0 y0 x1 y1
    set best {}
    for {set rows 1} {$rows <= 50} {incr rows} {
        set half_height [expr {($y1 - $y0) / (2.0 * $rows)}]
        if {$half_height >= $box_reach} continue
        set half_width [expr {sqrt($box_reach ** 2 - $half_height ** 2)}]
        set columns [expr {int(ceil(($x1 - $x0) / (2.0 * $half_width) - 1e-9))}]
        if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    if {$best eq ""} {
        error "no grid of spare groups reaches every point of $region within $spare_reach um"
    }
    lassign $best rows columns
    set width  [expr {($x1 - $x0) / $columns}]
    set height [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + ($column + 0.5) * $width}] \
                                  [expr {$y0 + ($row + 0.5) * $height}]]
        }
    }
}

# ===============================================================
# Nets the spares share
# ===============================================================

set clock_net [[[$block findBTerm $spare_clock_port] getNet] getName]
set enable_net [[[$block findBTerm $spare_scan_enable] getNet] getName]

# ===============================================================
# Groups
# ===============================================================

# A group is one tie cell and its spares in rows around the centre. Combinational inputs and the flop's data input hang on the tie
# cell's low output, and the flop's reset on its high one. The
# flop's clock is the level's clock port net, so that the tree builder
# reaches it, and its scan enable is the scan enable net. Its scan input
# stays open for the stitch stage, which puts it on a chain. Outputs stay
# open.
set group    0
set spares   {}

foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_%02d" $group]
    set low    [odb::dbNet_create $block ${prefix}_lo]
    set high   [odb::dbNet_create $block ${prefix}_hi]

    set left0  [expr {round($x * $dbu - $group_width / 2.0)}]
    set bottom [expr {(round($y * $dbu) - $group_rows * $row_height / 2) / $row_height * $row_height}]
    set left   $left0
    foreach {cell count} $members {
        set master [$db findMaster $spare_library$cell]
        for {set index 0} {$index < $count} {incr index} {
            if {$cell eq $spare_tie} {
                set name ${prefix}_tie
            } else {
                set name ${prefix}_${cell}_$index
            }
            if {$left + [$master getWidth] > $left0 + $row_limit} {
                set left   $left0
                set bottom [expr {$bottom + $row_height}]
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            set left [expr {$left + [$master getWidth]}]

            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin   [$mterm getName]
                set iterm [$inst findITerm $pin]
                set net ""
                if {$cell eq $spare_tie} {
                    set net [dict get {LO lo HI hi} $pin]
                } elseif {[$mterm getIoType] ne "INPUT"} {
                    continue
                } elseif {$cell eq $spare_flop} {
                    set net [dict get [list CLK clock SCE enable RESET_B hi D lo SCD open] $pin]
                } else {
                    set net lo
                }
                switch $net {
                    lo     { $iterm connect $low }
                    hi     { $iterm connect $high }
                    clock  { $iterm connect [$block findNet $clock_net] }
                    enable { $iterm connect [$block findNet $enable_net] }
                }
            }
            if {$cell ne $spare_flop} {
                lappend spares $name
            }
        }
    }
    incr group
}

# The gates and tie cells are kept from repair. The flops stay free, since
# the tree builder stops on a flop that it may not touch, and so do the tie
# nets, which the global router leaves unrouted when they may not be
# touched.
set_dont_touch [get_cells $spares]

# The plan of regions and centres, for the report on the routed level
set plan [open $::env(REPORTS_DIR)/5_1_spare_groups.txt w]
foreach region $spare_regions {
    puts $plan "region $region"
}
set index 0
foreach centre $centres {
    puts $plan [format "group %02d %.2f %.2f" $index {*}$centre]
    incr index
}
close $plan

puts "spare groups: $group of [expr {[llength $members] / 2}] kinds, reach $spare_reach um"
