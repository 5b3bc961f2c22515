# ---------------------------------------------------------------
# drawn_nets.tcl   Drawn clock wires held through routing
# ---------------------------------------------------------------

# The router redraws every net it routes, wires of a script included.
# While it runs, each drawn net of the H-tree is made special, with its
# shapes as special wires that the router steers clear of, and its own
# wire is set aside; afterwards the net gets its wire back. Its wires on
# the tree's own layers are held wider than drawn, by the room that
# routing keeps free on each side.
set held_nets {}

proc hold_drawn_nets {} {
    global block held_nets htree_clearance htree_trunk_layer htree_leg_layer htree_branch_layer
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
        set wire  [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechVia] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NONE
                continue
            }
            set layer [$shape getTechLayer]
            set wide  0
            if {[$layer getName] in [list $htree_trunk_layer $htree_leg_layer $htree_branch_layer]} {
                set wide [expr {round($htree_clearance * [$block getDbUnitsPerMicron])}]
            }
            if {[$box dx] > [$box dy]} {
                odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] - $wide}] \
                    [$box xMax] [expr {[$box yMax] + $wide}] NONE
            } else {
                odb::dbSBox_create $swire $layer [expr {[$box xMin] - $wide}] [$box yMin] \
                    [expr {[$box xMax] + $wide}] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held_nets [list $net $wire]
    }
    if {![llength $held_nets]} {
        error "no drawn net to hold"
    }
}

proc release_drawn_nets {} {
    global held_nets
    foreach entry $held_nets {
        lassign $entry net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
    set held_nets {}
}
