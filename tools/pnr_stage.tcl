# ---------------------------------------------------------------
# pnr_stage.tcl   laypnr hook that runs one layout stage
# ---------------------------------------------------------------

# The run ends by the checks that the stage names (empty for none), and
# --no-guess stops it at a constraint that matches nothing.
check_run $env(STAGE_CHECKS)

# Estimates follow the extraction rules where the level names them, which
# foretell the extracted wires better than the platform's layer values.
# -flow keeps them in force over the platform's setRC.tcl (EST-0323).
if {[info exists env(ESTIMATE_RULES)]} {
    set_extraction_rules_file -flow $env(ESTIMATE_RULES)
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and OpenROAD's takes no such bound. The level's bound is added to every
# call of the stage. It is clock_max_skew where the stage's settings give
# one, else CLOCK_MAX_SKEW from the level's make file, and a stage given
# both stops, so that the bound stands in one place.
rename clock_tree_synthesis laypnr_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    set bound [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : ""}]
    if {[info exists ::clock_max_skew]} {
        if {$bound ne ""} {
            error "skew bound given twice: clock_max_skew $::clock_max_skew in the settings and CLOCK_MAX_SKEW $bound"
        }
        set bound $::clock_max_skew
    }
    if {$bound eq ""} {
        return [laypnr_clock_tree_synthesis {*}$args]
    }
    laypnr_clock_tree_synthesis -max_skew $bound {*}$args
}

# laypnr's setup repair before detailed routing sizes every cell of the
# design together, and keeps the slack it gains. Where the settings give
# setup_slack_for_area, the slack beyond the repair's target is given back
# for area (-spend_slack, which the database keeps for later stages). Where
# they give setup_repair_failing_only, a setup repair changes only the
# cells of failing paths (-few_cells).
# Spare flip-flops stay free until the clock tree is built, since the
# tree builder stops on a flop that it may not touch. Where the settings
# give spare_flops, every repair once the tree is built keeps them as
# placed (set_dont_touch, which the database keeps for later stages).
proc keep_spare_flops {} {
    if {[info exists ::spare_flops] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set_dont_touch [get_cells $::spare_flops]
    }
}

rename repair_design laypnr_repair_design
proc repair_design {args} {
    keep_spare_flops
    laypnr_repair_design {*}$args
}

rename repair_timing laypnr_repair_timing
proc repair_timing {args} {
    keep_spare_flops
    if {[info exists ::setup_slack_for_area] && $::setup_slack_for_area} {
        set_opt_config -spend_slack 1
    }
    if {[info exists ::setup_repair_failing_only] && $::setup_repair_failing_only
            && "-hold" ni $args && "-few_cells" ni $args} {
        lappend args -few_cells
    }
    laypnr_repair_timing {*}$args
}

# Where the settings give spare_tie_layers, the spare groups' tie nets
# (spare_tie_nets) keep to those layers from the first global route of a
# session on (set_net_routing, which the database keeps for later stages).
rename global_route laypnr_global_route
proc global_route {args} {
    if {[info exists ::spare_tie_layers] && ![info exists ::spare_ties_held]} {
        set_net_routing -layers $::spare_tie_layers [get_nets $::spare_tie_nets]
        set ::spare_ties_held 1
    }
    laypnr_global_route {*}$args
}

source $env(STAGE_SCRIPT)
