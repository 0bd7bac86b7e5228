# The lane's views have no parameters, and OpenSTA's Verilog reader rejects
# parameters on an instance, so the lane instances keep none. Slang puts the
# lane's localparams on them too, hence the names are read from the design.
set names {}
foreach line [split [tee -q -s result.string dump t:scd_lane] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name] && $name ni $names} {
        lappend names $name
    }
}
foreach name $names {
    setparam -unset $name t:scd_lane
}
