# ANTENNA REPAIR
# The nets from the SRAM pin buffers to their pins are dont_touch, so that
# placement repair keeps the buffers, and a diode cannot join such a net
# (ODB-0373, core-grt-x1). They are released for the repair and held again
# after it.
proc repair_antennas_all {iterations args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin 30 {*}$args
    foreach net $held {
        $net setDoNotTouch 1
    }
}
