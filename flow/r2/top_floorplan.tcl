# ---------------------------------------------------------------
# top_floorplan.tcl   Release 2.0 top outline, macros and blockages
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/1_synth.v
source $::env(FLOW_COMMON)/open.tcl

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Round to a grid step, downwards, upwards or to the nearest step.
proc snap {value step {mode nearest}} {
    set steps [expr {$value / $step}]
    switch $mode {
        down    { set steps [expr {floor($steps + 1e-6)}] }
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $step}]
}

# ===============================================================
# Macros and partitions
# ===============================================================

set tables     [dict create]
set partitions [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $table_master && [regexp $table_pattern [$inst getName] -> index]} {
        dict set tables $index $inst
    } elseif {$master eq $partition_master && [regexp $partition_pattern [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
if {[lsort -integer [dict keys $tables]] ne [lsort -integer [dict keys $table_slots]]} {
    error "expected tables [dict keys $table_slots], found [dict keys $tables]"
}
if {[lsort -integer [dict keys $partitions]] ne [lsort -integer [dict keys $partition_slots]]} {
    error "expected partitions [dict keys $partition_slots], found [dict keys $partitions]"
}

set table_cell      [[ord::get_db] findMaster $table_master]
set partition_cell  [[ord::get_db] findMaster $partition_master]
set table_width     [microns [$table_cell getWidth]]
set table_height    [microns [$table_cell getHeight]]
set partition_width  [microns [$partition_cell getWidth]]
set partition_height [microns [$partition_cell getHeight]]

# ===============================================================
# Outline
# ===============================================================

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# The die is a whole, even number of sites and rows, so that the two halves
# mirror each other on the placement grid.
set block_width  [expr {2 * $table_width + $column_channel}]
set block_height [expr {2 * $table_height + $row_channel}]
set die_width    [snap [expr {2 * ($strip_width + $block_width) + $spine_width}] [expr {2 * $site_width}] up]
set core_height  [snap [expr {2 * ($partition_height + $band_height) + $block_height}] [expr {2 * $row_height}] up]
set die_height   [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

set centre_x   [expr {$die_width / 2}]
set centre_y   [expr {$die_height / 2}]
set spine_west [expr {$centre_x - $spine_width / 2}]
set spine_east [expr {$centre_x + $spine_width / 2}]

# ===============================================================
# SRAM blocks
# ===============================================================

# Columns are counted outwards from the spine, each on the site grid and
# rounded away from the spine, so that no channel comes out narrower than
# set. The rows lie symmetric about the midline. Macros are placed exactly:
# the SRAM's pins have no common pitch, and aligning some of them to tracks
# would move the macro off the site grid and into the spine.
set west_inner [snap [expr {$spine_west - $table_width}] $site_width down]
set west_outer [snap [expr {$west_inner - $column_channel - $table_width}] $site_width down]
set east_inner [snap $spine_east $site_width up]
set east_outer [snap [expr {$east_inner + $table_width + $column_channel}] $site_width up]
set grid       [microns [$tech getManufacturingGrid]]
set north_row  [snap [expr {$centre_y + $row_channel / 2}] $grid up]
set south_row  [snap [expr {$centre_y - $row_channel / 2 - $table_height}] $grid down]

dict for {index slot} $table_slots {
    lassign $slot side column row orientation
    set x [set ${side}_${column}]
    set y [set ${row}_row]
    set inst [dict get $tables $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# ===============================================================
# Partitions
# ===============================================================

# Each partition closes on the spine and sits flush with the north or
# south edge of the core, so that no short rows are left beside it.
dict for {index slot} $partition_slots {
    lassign $slot side row orientation
    if {$side eq "west"} {
        set x [snap [expr {$spine_west - $partition_width}] $site_width down]
    } else {
        set x [snap $spine_east $site_width up]
    }
    set y [expr {$row eq "north" ? $die_height - $core_margin_y - $partition_height : $core_margin_y}]
    set inst [dict get $partitions $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [concat [dict values $tables] [dict values $partitions]] {
    $inst setPlacementStatus FIRM
}

# ===============================================================
# Partition reset
# ===============================================================

# The vector reset reaches the partitions' pins through a net of its own.
# On the top's reset tree, whose route visits every top register, the
# south partitions' pins sat 30 repeaters from the port and missed setup.
set reset_pins [lmap index [lsort -integer [dict keys $partitions]] {
    get_pins [[dict get $partitions $index] getName]/rst_vec_n
}]
insert_buffer -load_pins $reset_pins -buffer_cell $reset_buffer \
    -location [list $centre_x $centre_y] -buffer_name rst_vec_partitions -net_name rst_vec_partitions

# ===============================================================
# Placement blockages
# ===============================================================

# Standard cells stay in the bands, the spine and the strips: the macros
# and partitions with their halo are closed to them.
foreach inst [concat [dict values $tables] [dict values $partitions]] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, [microns [$box xMin]] - $macro_halo)}] \
        [expr {max(0.0, [microns [$box yMin]] - $macro_halo)}] \
        [expr {min($die_width, [microns [$box xMax]] + $macro_halo)}] \
        [expr {min($die_height, [microns [$box yMax]] + $macro_halo)}]]
}

# The middle channels of each SRAM block carry the far-port wires and the
# buffers next to the macro pins. A soft blockage keeps the placer's logic
# out of them, while repair still puts buffers there.
foreach side {west east} {
    set xs {}
    set ys {}
    dict for {index slot} $table_slots {
        if {[lindex $slot 0] ne $side} continue
        set box [[dict get $tables $index] getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }

    # Two columns and two rows: the fourth and fifth edge bound the channel.
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    create_blockage -soft -region [list [lindex $xs 3] [lindex $ys 0] [lindex $xs 4] [lindex $ys end]]
    create_blockage -soft -region [list [lindex $xs 0] [lindex $ys 3] [lindex $xs end] [lindex $ys 4]]
}

# The spine between the SRAM blocks carries the north-south buses and the
# clock trunk. Left open, it drew in the crossbar selects, whose outputs
# then crowded into the bands where the spine meets them, so it is closed
# to logic in the same way.
set table_ys {}
foreach inst [dict values $tables] {
    lappend table_ys [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]
}
create_blockage -soft -region [list $spine_west [tcl::mathfunc::min {*}$table_ys] \
                                    $spine_east [tcl::mathfunc::max {*}$table_ys]]

# The strips carry the far ports' wires and the buffers at their pins.
# Logic that the placer spread into them crowded those wires, so they are
# closed to it like the middle channels.
set table_xs {}
foreach inst [dict values $tables] {
    lappend table_xs [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
set table_bottom [tcl::mathfunc::min {*}$table_ys]
set table_top    [tcl::mathfunc::max {*}$table_ys]
create_blockage -soft -region [list $core_margin_x $table_bottom [tcl::mathfunc::min {*}$table_xs] $table_top]
create_blockage -soft -region [list [tcl::mathfunc::max {*}$table_xs] $table_bottom \
                                    [expr {$die_width - $core_margin_x}] $table_top]

# Between the partitions the spine leads the pins to the bands. Left open,
# it drew in the crossbar of the nearer band, whose nets then crossed the
# gap as well as the pin nets, so only repair may put cells there.
dict for {index slot} $partition_slots {
    lassign $slot side row orientation
    if {$side ne "west"} continue
    set box [[dict get $partitions $index] getBBox]
    create_blockage -soft -region [list $spine_west [microns [$box yMin]] $spine_east [microns [$box yMax]]]
}

# ===============================================================
# Taps
# ===============================================================

# Rows are cut around every macro and partition, with the halo.
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===============================================================
# Results
# ===============================================================

set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "%-12s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-12s %10.2f x %.2f um" table $table_width $table_height]
puts $report [format "%-12s %10.2f x %.2f um" partition $partition_width $partition_height]
puts $report [format "%-12s %10.2f .. %.2f um" spine $spine_west $spine_east]
foreach inst [concat [dict values $tables] [dict values $partitions]] {
    set box [$inst getBBox]
    puts $report [format "%-16s %-5s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
