# ---------------------------------------------------------------
# handoff_view.tcl   Hand-off Liberty view of a level
# ---------------------------------------------------------------

# One corner a session: with several loaded, the fast view would take the
# slow corner's delays. The top reads the SRAMs' bounded view of the corner
# at ss and ff.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The level's sign-off extraction of this corner, which sets the kit's via
# cut resistances that the flow's own extraction lacks.
read_spef $::env(VIEW_SPEF)

# ===============================================================
# Ports whose arcs pass through an SRAM
# ===============================================================

set through {}
set marked [info exists ::env(SRAM_PINS)]
if {$marked} {
    set sram_pins [get_pins -quiet $::env(SRAM_PINS)]
    if {![llength $sram_pins]} {
        error "no SRAM pin matches $::env(SRAM_PINS)"
    }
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
}

# ===============================================================
# View
# ===============================================================

set view    $::env(VIEW_FILE)
set library [file rootname [file tail $view]]
if {!$marked} {
    write_timing_model -library_name $library $view
} else {
    write_timing_model -library_name $library $view.raw

    # Each pin whose arcs pass through an SRAM says so.
    set source [open $view.raw r]
    set target [open $view w]
    puts $target "/* Arcs of the pins marked below pass through the SRAMs, timed with the view\n   [file tail $::env(VIEW_SRAM_LIB)]. Pins marked: [llength $through]. */"
    while {[gets $source line] >= 0} {
        puts $target $line
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] && [lsearch -exact $through $pin] >= 0} {
            puts $target "      /* arcs through an SRAM */"
        }
    }
    close $source
    close $target
    file delete $view.raw

    set list [open [file rootname $view]_sram_arcs.txt w]
    puts $list [join $through "\n"]
    close $list
}
