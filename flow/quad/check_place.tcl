# ---------------------------------------------------------------
# check_place.tcl   Constraints, placement and supplies of one mode
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set input $::env(RESULTS_DIR)/5_place.odb
source $::env(FLOW_COMMON)/open.tcl

set mode   $::env(FLOW_MODE)
set faults {}

# ===============================================================
# Placement and macros
# ===============================================================

check_placement -verbose

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] lies outside the die"
    }
}

# ===============================================================
# Supplies
# ===============================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ===============================================================
# Constraints
# ===============================================================

estimate_parasitics -placement

if {![check_setup -verbose]} {
    lappend faults "check_setup found unconstrained or unclocked objects"
}
if {![check_setup -unconstrained_endpoints]} {
    lappend faults "unconstrained endpoints"
}

# ===============================================================
# Results
# ===============================================================

set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 >  $reports/5_checks_$mode.timing
report_worst_slack -min -digits 3 >> $reports/5_checks_$mode.timing
report_tns -digits 3              >> $reports/5_checks_$mode.timing

if {[llength $faults]} {
    error "$mode: [join $faults {; }]"
}

set report [open $reports/5_checks_$mode.rpt w]
puts $report "$mode: placement legal, supplies joined, every endpoint constrained"
close $report
