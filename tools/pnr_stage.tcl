# ---------------------------------------------------------------
# pnr_stage.tcl   laypnr hook that runs one layout stage
# ---------------------------------------------------------------

# The run ends by the checks that the stage names (empty for none), and
# --no-guess stops it at a constraint that matches nothing.
check_run $env(STAGE_CHECKS)

source $env(STAGE_SCRIPT)
