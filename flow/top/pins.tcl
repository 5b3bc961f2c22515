# ---------------------------------------------------------------
# pins.tcl   Top pins by edge, channel and scan chain
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/4_1_pdn.odb
source $::env(FLOW_COMMON)/open.tcl

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die         [$block getDieArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
set centre_x    [expr {$die_width / 2}]
set centre_y    [expr {$die_height / 2}]

# ===============================================================
# Ports by bus
# ===============================================================

set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        dict incr bus_width $bus
    }
}

# Bits of the listed buses that belong to one channel (or slot), in bus
# order, given how many channels share each bus.
proc channel_bits {buses channel channels} {
    global bus_width
    set names {}
    foreach bus $buses {
        set per_channel [expr {[dict get $bus_width $bus] / $channels}]
        for {set bit 0} {$bit < $per_channel} {incr bit} {
            lappend names "$bus\[[expr {$channel * $per_channel + $bit}]\]"
        }
    }
    return $names
}

proc port_bits {ports} {
    global bus_width
    set names {}
    foreach port $ports {
        if {[dict exists $bus_width $port]} {
            for {set bit 0} {$bit < [dict get $bus_width $port]} {incr bit} {
                lappend names "$port\[$bit\]"
            }
        } else {
            lappend names $port
        }
    }
    return $names
}

# ===============================================================
# Pin rows
# ===============================================================

# Upright supply straps reach the core edge, so a pin on their layer must
# not sit under one: its wire could not leave the edge.
set blocked [dict create]
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getDirection] ne "VERTICAL"} continue
            dict lappend blocked $layer [list [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
}

proc is_blocked {layer position} {
    global blocked
    if {![dict exists $blocked $layer]} {
        return 0
    }
    foreach span [dict get $blocked $layer] {
        lassign $span low high
        if {$position > $low - 0.5 && $position < $high + 0.5} {
            return 1
        }
    }
    return 0
}

# Places the pins one pitch apart along an edge, from start in the
# direction of step (+1 or -1), turning through the layers, each pin on the
# nearest track of its layer. A position that is blocked is passed over.
proc place_row {names edge start step pitch layers} {
    global block tech dbu die_height
    set position $start
    set turn 0
    foreach name $names {
        while 1 {
            set layer [lindex $layers [expr {$turn % [llength $layers]}]]
            set grid  [$block findTrackGrid [$tech findLayer $layer]]
            if {$edge eq "west"} {
                lassign [$grid getGridPatternY 0] origin count spacing
            } else {
                lassign [$grid getGridPatternX 0] origin count spacing
            }
            set track [expr {round(($position * $dbu - $origin) / double($spacing))}]
            set on_track [expr {($origin + $track * $spacing) / double($dbu)}]
            set position [expr {$position + $step * $pitch}]
            incr turn
            if {![is_blocked $layer $on_track]} break
        }
        switch $edge {
            north { set location [list $on_track $die_height] }
            south { set location [list $on_track 0] }
            west  { set location [list 0 $on_track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# ===============================================================
# Channels by partition
# ===============================================================

# Channel c is served by partition c / 4. Channels of the west partitions
# enter and leave west of the spine's centre, the others east of it.
set channels       [dict get $bus_width seq_valid]
set quad_channels  [expr {$channels / [dict size $partition_slots]}]
set west_channels  {}
set east_channels  {}
dict for {quad slot} $partition_slots {
    for {set k 0} {$k < $quad_channels} {incr k} {
        lappend [lindex $slot 0]_channels [expr {$quad * $quad_channels + $k}]
    }
}

# ===============================================================
# North edge: clock, reset and sequencer events
# ===============================================================

set sequencer_buses {seq_valid seq_pol seq_coarse seq_fine}
foreach side {west east} {
    set ${side}_events {}
    foreach channel [set ${side}_channels] {
        lappend ${side}_events {*}[channel_bits $sequencer_buses $channel $channels]
    }
}

place_row [list $vector_clock_port] north $centre_x 1 $north_pitch [lindex $edge_layers 0]
place_row [list rst_vec_n] north [expr {$centre_x + 2 * $north_pitch}] 1 $north_pitch $edge_layers
place_row [lreverse $west_events] north [expr {$centre_x - 2 * $north_pitch}] -1 $north_pitch $edge_layers
place_row $east_events north [expr {$centre_x + 4 * $north_pitch}] 1 $north_pitch $edge_layers

# ===============================================================
# South edge: corrected edges
# ===============================================================

# Slots 2c and 2c+1 belong to channel c.
set vernier_buses {vnr_valid vnr_pol vnr_coarse vnr_fine}
set slots [dict get $bus_width vnr_valid]
foreach side {west east} {
    set ${side}_edges {}
    foreach channel [set ${side}_channels] {
        foreach slot [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
            lappend ${side}_edges {*}[channel_bits $vernier_buses $slot $slots]
        }
    }
}

place_row [lreverse $west_edges] south [expr {$centre_x - $south_pitch}] -1 $south_pitch $edge_layers
place_row $east_edges south [expr {$centre_x + $south_pitch}] 1 $south_pitch $edge_layers

# ===============================================================
# West edge: AHB-Lite, test and scan
# ===============================================================

# Each partition's chains enter and leave level with its crossbar band;
# AHB-Lite, test and the top's own chains sit at mid height, beside the
# slave in the west strip.
set partition_chains 0
foreach mterm [[[ord::get_db] findMaster $partition_master] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} {
        incr partition_chains
    }
}
set north_scan {}
set south_scan {}
dict for {quad slot} $partition_slots {
    for {set i 0} {$i < $partition_chains} {incr i} {
        set chain [expr {$quad * $partition_chains + $i}]
        lappend [lindex $slot 1]_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set top_scan {}
for {set chain [expr {[dict size $partition_slots] * $partition_chains}]} {$chain < [dict get $bus_width scan_in]} {incr chain} {
    lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set ahb_inputs  [port_bits {rst_fab_n ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready ahb_haddr ahb_hwdata}]
set ahb_outputs [port_bits {ahb_hreadyout ahb_hresp ahb_hrdata}]
set test_pins   [concat test_mode scan_en $top_scan]

set partition_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        dict lappend partition_boxes [expr {[microns [[$inst getBBox] yMin]] > $centre_y ? "north" : "south"}] [$inst getBBox]
    }
}
set north_band_y [expr {[microns [[lindex [dict get $partition_boxes north] 0] yMin]] - $band_height / 2}]
set south_band_y [expr {[microns [[lindex [dict get $partition_boxes south] 0] yMax]] + $band_height / 2}]

place_row $north_scan west [expr {$north_band_y + [llength $north_scan] * $west_pitch / 2}] -1 $west_pitch $west_layer
place_row $south_scan west [expr {$south_band_y - [llength $south_scan] * $west_pitch / 2}] 1 $west_pitch $west_layer
place_row [list $fabric_clock_port] west $centre_y 1 $west_pitch $west_layer
place_row $ahb_inputs  west [expr {$centre_y + 2 * $west_pitch}] 1 $west_pitch $west_layer
place_row $ahb_outputs west [expr {$centre_y - 2 * $west_pitch}] -1 $west_pitch $west_layer
place_row $test_pins   west [expr {$centre_y - (3 + [llength $ahb_outputs]) * $west_pitch}] -1 $west_pitch $west_layer

# ===============================================================
# Checks and results
# ===============================================================

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $::env(RESULTS_DIR)/4_2_pins.odb
