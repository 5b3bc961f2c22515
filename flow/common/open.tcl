# ---------------------------------------------------------------
# open.tcl   Libraries, design and constraints of a stage
# ---------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
}

set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(RC_SETUP)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
