# ---------------------------------------------------------------
# quad_floorplan.tcl   Release 3.0 partition outline, pins and taps
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/1_synth.v
source $::env(FLOW_COMMON)/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ===============================================================
# Outline
# ===============================================================

set cell_area 0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Rows come in pairs, so that the partition has ground rails on both long
# edges and stays alike when the top mirrors it.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set core_area   [expr {$cell_area * $area_growth / $target_utilization}]
set width_min   [expr {$outline_width_min - 2 * $core_margin_x}]
set width_max   [expr {$outline_width_max - 2 * $core_margin_x}]
# The row pairs are fixed by the settings, so that the die keeps release
# 2.0's height, and the length follows from the area within its bounds.
set row_pairs   $core_row_pairs
set core_height [expr {2 * $row_pairs * $row_height}]
set core_width  [expr {max(round($core_area / $core_height / $site_width), \
                          ceil($width_min / $site_width - 1e-6)) * $site_width}]

# A core longer than the top's core margin allows takes the longest length,
# and the utilization rises by the share cut off.
if {$core_width > $width_max} {
    puts [format "core of %.2f um cut to the longest length, %.2f um" $core_width $width_max]
    set core_width [expr {floor($width_max / $site_width + 1e-6) * $site_width}]
}
if {$core_width < $width_min - 1e-6 || $core_width > $width_max + 1e-6} {
    error [format "core of %.2f x %.2f um lies outside the lengths %.2f to %.2f um" \
        $core_width $core_height $width_min $width_max]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ===============================================================
# Pins
# ===============================================================

# Channel k owns the k-th quarter of every vic, agg, tab and out bus, so a
# bit's slice follows from its index and the width of its bus.
set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        dict incr bus_width $bus
    }
}

set slice_pins [lrepeat $channel_slices {}]
set west_pins  {}
set east_pins  {}
foreach group $channel_groups {
    foreach bus [lsort [dict keys $bus_width ${group}_*]] {
        set width     [dict get $bus_width $bus]
        set per_slice [expr {$width / $channel_slices}]
        for {set bit 0} {$bit < $width} {incr bit} {
            set slice [expr {$bit / $per_slice}]
            lset slice_pins $slice [concat [lindex $slice_pins $slice] [list "$bus\[$bit\]"]]
        }
    }
}
foreach {side ports} [list west $middle_west east $middle_east] {
    foreach port $ports {
        if {[dict exists $bus_width $port]} {
            set names {}
            for {set bit 0} {$bit < [dict get $bus_width $port]} {incr bit} {
                lappend names "$port\[$bit\]"
            }
        } else {
            set names [list $port]
        }
        lappend ${side}_pins {*}$names
    }
}

set placed [concat {*}$slice_pins $west_pins $east_pins [list $clock_port]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

# Pins go on tracks of the pin layer, at y = 0 and pin_pitch apart.
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step

proc place_row {names first_x} {
    global pin_layer pin_pitch track_origin track_step dbu
    set x $first_x
    foreach name $names {
        set track   [expr {round(($x * $dbu - $track_origin) / double($track_step))}]
        set track_x [expr {($track_origin + $track * $track_step) / double($dbu)}]
        place_pin -pin_name $name -layer $pin_layer -location [list $track_x 0] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
}

# Clock tap at the middle of the long edge, configuration, reset and test
# beside it, and two channel slices on each side.
set centre_x      [expr {$die_width / 2}]
set middle_west_x [expr {$centre_x - [llength $west_pins] * $pin_pitch}]
set middle_east_x [expr {$centre_x + $pin_pitch}]
set middle_end_x  [expr {$middle_east_x + [llength $east_pins] * $pin_pitch}]

place_row [list $clock_port] $centre_x
place_row $west_pins $middle_west_x
place_row $east_pins $middle_east_x

set half_slices [expr {$channel_slices / 2}]
set west_span   [expr {($middle_west_x - $pin_pitch - $core_margin_x) / $half_slices}]
set east_span   [expr {($die_width - $core_margin_x - $middle_end_x) / $half_slices}]
for {set slice 0} {$slice < $channel_slices} {incr slice} {
    set names [lindex $slice_pins $slice]
    if {$slice < $half_slices} {
        set span  $west_span
        set start [expr {$core_margin_x + $slice * $span}]
    } else {
        set span  $east_span
        set start [expr {$middle_end_x + ($slice - $half_slices) * $span}]
    }
    set length [expr {([llength $names] - 1) * $pin_pitch}]
    if {$length > $span} {
        error "slice $slice needs $length um of edge and has $span"
    }
    place_row $names [expr {$start + ($span - $length) / 2}]
}

# ===============================================================
# Taps
# ===============================================================

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME)

# ===============================================================
# Results
# ===============================================================

set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "%-24s %10.2f um2" "synthesized cell area" $cell_area]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %10.1f %%" "utilization at synthesis" [expr {100 * $cell_area / ($core_width * $core_height)}]]
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
