# ---------------------------------------------------------------
# scan_swap.tcl   Scan twins in place of plain flip-flops
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_COMMON)/open.tcl

# ===============================================================
# Swap
# ===============================================================

# Each flip-flop is rebuilt under its own name on the twin with a scan
# mux (dfrtp to sdfrtp and so on), which keeps every pin of the plain cell.
# SCE joins scan_en now; SCD stays open until the chains are stitched by
# location after global placement.
set db          [ord::get_db]
set enable_net  [[$block findBTerm $scan_enable] getNet]
set swapped     [dict create]

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+__)(df\w+_\d+)$} $master_name -> prefix plain]} continue

    set twin [$db findMaster ${prefix}s$plain]
    if {$twin eq "NULL"} {
        error "$master_name of [$inst getName] has no scan twin"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net

    dict incr swapped [$twin getName]
}

# ===============================================================
# Results
# ===============================================================

set report [open $::env(REPORTS_DIR)/3_scan.rpt w]
dict for {cell count} $swapped {
    puts $report [format "%-32s %6d" $cell $count]
}
puts $report [format "%-32s %6d" total [tcl::mathop::+ 0 {*}[dict values $swapped]]]
close $report

write_db $::env(RESULTS_DIR)/3_scan.odb
