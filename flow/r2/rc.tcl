# ---------------------------------------------------------------
# rc.tcl   Release 2.0 wire and via resistance
# ---------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives via3 and via4 a ninth and a sixty-fifth of the kit's
# typical resistance per cut. The cuts take the kit's values (ohm), as the
# sign-off extraction does, so that estimates and the flow's own
# extraction see the same stacks as sign-off. They are set on the
# technology, where extraction reads them and the database keeps them.
set via_cut_resistance {
    mcon   9.3
    via    4.5
    via2   3.41
    via3   3.41
    via4   0.38
}
foreach {layer ohms} $via_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
