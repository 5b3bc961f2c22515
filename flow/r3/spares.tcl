# ---------------------------------------------------------------
# spares.tcl   Spare cell groups after global placement
# ---------------------------------------------------------------

# Sourced by a level's global placement stage once the placer has run,
# with $spare_regions set to the rectangles (um) that may hold grid
# groups. Each grid group stands in a few rows of at most spare_row_width.
# Each region is cut into the fewest equal boxes whose half diagonal, plus
# the group's own half diagonal, is within spare_reach, so that every
# register of the region lies within spare_reach of every cell type of the
# group at the centre of its box.
#
# Where the settings name spare_stage_pattern, each stage whose cells'
# names match it (the pattern's first capture tells the stages apart)
# also gets a stage group of spare_stage_cells at the centre of its cells,
# in rows of at most spare_stage_row_width, with a tie cell in each row.
# The stage groups are made after the grid groups and take the next
# numbers.

set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ===============================================================
# Group rows
# ===============================================================

# Rows of a group, as lists of {cell index}, and the widest row. With
# tie_every set, each row of gates starts with a tie cell, and another
# follows every tie_every cells, each tie with nets of its own. The flop
# takes the nets of the tie before it.
proc group_layout {cells row_width tie_every} {
    global db dbu spare_library spare_tie spare_flop

    set members [concat [list $spare_tie 1] $cells [list $spare_flop 1]]
    set limit   [expr {round($row_width * $dbu)}]
    set tie     [$db findMaster $spare_library$spare_tie]

    set rows  {}
    set row   {}
    set used  0
    set width 0
    set ties  1
    set since 0
    foreach {cell count} $members {
        set master [$db findMaster $spare_library$cell]
        if {$master eq "NULL"} {
            error "spare cell $spare_library$cell is not in the library"
        }
        if {$cell eq $spare_tie} {
            set since 0
        }
        for {set index 0} {$index < $count} {incr index} {
            set wrap [expr {$used + [$master getWidth] > $limit}]
            if {$wrap} {
                lappend rows $row
                set row  {}
                set used 0
            }
            if {$tie_every && $cell ni [list $spare_tie $spare_flop] && ($wrap || $since == $tie_every)} {
                lappend row [list $spare_tie $ties]
                incr ties
                incr used [$tie getWidth]
                set since 0
            }
            lappend row [list $cell $index]
            incr used [$master getWidth]
            incr since
            set width [expr {max($width, $used)}]
        }
    }
    lappend rows $row
    return [list $rows $width]
}

# ===============================================================
# Group size
# ===============================================================

# Grid groups hold a second tie cell where spare_grid_tie_every is set,
# since the third input of a three-input spare is tied apart from the
# other two once the tree is built.
set grid_tie_every [expr {[info exists spare_grid_tie_every] ? $spare_grid_tie_every : 0}]
lassign [group_layout $spare_cells $spare_row_width $grid_tie_every] rows group_width
set group_rows [llength $rows]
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

# A group is its tie cells and spares in rows around the centre.
# Combinational inputs and the flop's data input hang on a tie cell's low
# output, and the flop's reset on its high one, until the clock tree stage
# ties the gates' inputs again at their final places. The flop's clock is the level's clock port net, so that the
# tree builder reaches it, and its scan enable is the scan enable net.
# Its scan input stays open for the stitch stage, which puts it on a
# chain. Outputs stay open. Rows are kept inside the core.
proc spare_group {prefix x y cells row_width tie_every} {
    global block db dbu row_height spare_library spare_tie spare_flop clock_net enable_net spares

    lassign [group_layout $cells $row_width $tie_every] rows width

    set core   [$block getCoreArea]
    set left0  [expr {round($x * $dbu - $width / 2.0)}]
    set left0  [expr {max([$core xMin], min($left0, [$core xMax] - $width))}]
    set bottom [expr {(round($y * $dbu) - [llength $rows] * $row_height / 2) / $row_height * $row_height}]
    set bottom [expr {max($bottom, [$core yMin])}]
    set bottom [expr {min($bottom, [$core yMax] - [llength $rows] * $row_height)}]

    foreach row $rows {
        set left $left0
        foreach member $row {
            lassign $member cell index
            set master [$db findMaster $spare_library$cell]
            if {$cell eq $spare_tie} {
                set suffix [expr {$index ? "_$index" : ""}]
                set name   ${prefix}_tie$suffix
                set low    [odb::dbNet_create $block ${prefix}_lo$suffix]
                set high   [odb::dbNet_create $block ${prefix}_hi$suffix]
            } else {
                set name ${prefix}_${cell}_$index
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
        set bottom [expr {$bottom + $row_height}]
    }
}

set group    0
set spares   {}

foreach centre $centres {
    lassign $centre x y
    spare_group [format "spare_%02d" $group] $x $y $spare_cells $spare_row_width $grid_tie_every
    incr group
}

# ===============================================================
# Stage groups
# ===============================================================

set stages {}
if {[info exists spare_stage_pattern]} {
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $spare_stage_pattern [$inst getName] -> stage]} continue
        set box [$inst getBBox]
        dict lappend sums $stage [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {![dict size $sums]} {
        error "no cell matches spare_stage_pattern $spare_stage_pattern"
    }
    foreach stage [lsort -dictionary [dict keys $sums]] {
        set points [dict get $sums $stage]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / $dbu}]
        lappend centres [list $x $y]
        lappend stages [format "stage %02d %s %d" $group $stage [llength $points]]
        spare_group [format "spare_%02d" $group] $x $y $spare_stage_cells $spare_stage_row_width $spare_stage_tie_every
        incr group
    }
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
foreach stage $stages {
    puts $plan $stage
}
close $plan

puts "spare groups: $group, [llength $stages] of them at stages, of [expr {[llength $spare_cells] / 2 + 2}] kinds, reach $spare_reach um"
