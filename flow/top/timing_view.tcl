# ---------------------------------------------------------------
# timing_view.tcl   Liberty view of the top's ports at one corner
# ---------------------------------------------------------------

set corner $::env(VIEW_CORNER)

# One corner a session, as for the partition's views. The SRAMs have only
# a typical view, which stands in at every corner with the SDC's derate.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_VIEW)
read_liberty $::env(PARTITION_VIEW)
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# ===============================================================
# Ports whose arcs pass through an SRAM
# ===============================================================

set sram_pins [get_pins -quiet $::env(SRAM_PINS)]
if {![llength $sram_pins]} {
    error "no SRAM pin matches $::env(SRAM_PINS)"
}
set through {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -through $sram_pins -path_delay min_max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -through $sram_pins -path_delay min_max -group_path_count 1]
    }
    if {[llength $paths]} {
        lappend through $name
    }
}

# ===============================================================
# View
# ===============================================================

set view $::env(VIEW_FILE)
write_timing_model -library_name [file rootname [file tail $view]] $view.raw

# Each pin whose arcs rest on the SRAMs' typical-only view says so.
set source [open $view.raw r]
set target [open $view w]
puts $target "/* Arcs of the pins marked below pass through the SRAMs, whose timing rests on\n   their typical-only view: they are estimates. Pins marked: [llength $through]. */"
while {[gets $source line] >= 0} {
    puts $target $line
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] && [lsearch -exact $through $pin] >= 0} {
        puts $target "      /* estimate: arcs through an SRAM's typical-only view */"
    }
}
close $source
close $target
file delete $view.raw

set list [open [file rootname $view]_sram_arcs.txt w]
puts $list [join $through "\n"]
close $list
