# ---------------------------------------------------------------
# abstract.tcl   Abstract LEF of the partition for the top
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_db $::env(RESULTS_DIR)/6_final.odb

set lef $::env(RESULTS_DIR)/xtc_quad.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# ===============================================================
# Antenna gate area
# ===============================================================

# The top judges antennas on nets into the partition by the gate area that
# the abstract states. An input pin that states none would let any wire
# into it pass, so it is given a small gate's area.
proc write_pin {target lines} {
    set input [expr {[lsearch -regexp $lines {^\s*DIRECTION\s+INPUT\s*;}] >= 0}]
    set gated [expr {[lsearch -regexp $lines {^\s*ANTENNAGATEAREA\s}] >= 0}]
    foreach line $lines {
        puts $target $line
        if {$input && !$gated && [regexp {^\s*DIRECTION\s} $line]} {
            puts $target "    ANTENNAGATEAREA $::abstract_gate_area ;"
        }
    }
}

set source [open $lef.raw r]
set target [open $lef w]
set pin    {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s} $line]} {
        set pin [list $line]
    } elseif {[llength $pin]} {
        lappend pin $line
        if {[regexp {^\s*END\s} $line] && [lindex $line 1] eq [lindex [lindex $pin 0] 1]} {
            write_pin $target $pin
            set pin {}
        }
    } else {
        puts $target $line
    }
}
close $source
close $target
file delete $lef.raw
