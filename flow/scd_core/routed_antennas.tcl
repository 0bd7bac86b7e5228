# A diode round on the routed core. Every placed cell is locked, so that only
# the diodes are legalized, and the repair's incremental route allows
# congestion, so that it opens no net beside the diode nets. The lane's round
# also routes them on infinite capacity; here the SRAMs and lanes block met1
# to met4 and the grid takes met5, and on infinite capacity the guides of 227
# diode nets crossed them: the route after the round began at 6,873
# violations and stood at 1,586 after 20 iterations (core-g37a).
proc routed_antenna_round {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas_all 1 -allow_congestion
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
