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
# call of the stage.
if {[info exists env(CLOCK_MAX_SKEW)]} {
    rename clock_tree_synthesis laypnr_clock_tree_synthesis
    proc clock_tree_synthesis {args} {
        laypnr_clock_tree_synthesis -max_skew $::env(CLOCK_MAX_SKEW) {*}$args
    }
}

source $env(STAGE_SCRIPT)
