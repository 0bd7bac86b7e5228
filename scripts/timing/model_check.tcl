source [file join [file dirname [info script]] ../checks/verdict.tcl]
source [file join [file dirname [info script]] quiet.tcl]

# INPUTS
set corner [setting MODEL_CORNER]
if {$corner ni {slow typical fast}} {
    stop input "MODEL_CORNER is '$corner', not slow, typical or fast"
}
set label [setting SCD_LABEL_$corner]

# Each corner has its own model and parasitics, so these paths may hold %
# for the corner's label.
foreach name {MODEL_LIB FLAT_CORE_SPEF FLAT_LANE_SPEF} {
    if {[info exists env($name)]} {
        set env($name) [string map [list % $label] $env($name)]
    }
}
puts "model check at $label"

set libraries [input_files SCD_[string toupper $corner]_LIBS]
if {[info exists env(FLAT_MACRO_LIBS)] && $env(FLAT_MACRO_LIBS) ne ""} {
    foreach library [input_files FLAT_MACRO_LIBS] {
        if {$library ni $libraries} {
            lappend libraries $library
        }
    }
}
set model_lib [input_files MODEL_LIB]
set core_netlist [input_files FLAT_CORE_NETLIST]
set lane_netlist [input_files FLAT_LANE_NETLIST]
set core_spef [input_files FLAT_CORE_SPEF]
set lane_spef [input_files FLAT_LANE_SPEF]

# The model is written from the flow's SDC without driving cells, so both
# sides read it that way.
set sdc flow/scd_core/flow.sdc
if {[info exists env(MODEL_SDC)] && $env(MODEL_SDC) ne ""} {
    set sdc $env(MODEL_SDC)
}
if {![file readable $sdc]} {
    stop input "constraints $sdc are not readable"
}
set ::scd_view 1

# PORTS AND TOLERANCE
# A sample of every interface: both ends of each bus, the handshakes, the
# test pins and the resets.
set sample {
    syn_valid syn_ready syn_last {syn_data[0]} {syn_data[31]} {syn_lane[1]} {syn_round[6]}
    cor_valid cor_ready cor_last {cor_data[0]} {cor_data[31]} {cor_lane[0]} {cor_round[6]}
    apb_sel apb_enable apb_write {apb_addr[2]} {apb_addr[11]} {apb_wdata[0]} {apb_wdata[3]}
    {apb_rdata[0]} {apb_rdata[31]} apb_ready apb_slverr
    {scan_in[0]} {scan_in[4]} {scan_in[9]} {scan_in[14]} {scan_in[19]}
    {scan_out[0]} {scan_out[19]} scan_en test_mode
    rst_n presetn
}
if {[info exists env(MODEL_PORTS)] && $env(MODEL_PORTS) ne ""} {
    set sample $env(MODEL_PORTS)
}

# Both sides are timed by the same tool on the same parasitics, so what is
# left is the model's own error. A model that reads optimistic may hide a
# violation in the chip, so it gets half the 50 ps hold uncertainty and the
# chip keeps the other half. A pessimistic model only costs the chip slack,
# so it may read up to a quarter of the 0.4 ns setup uncertainty late.
set optimistic 0.025
set pessimistic 0.100

# FIGURES
# The figures that write_timing_model puts in each arc, measured the same way
# on either side, in ns. Keys are {port kind clock edge transition}. Setup
# and hold are an input's checks against the clock edge at the core's clock
# pin, latest and earliest an output's arrival after that edge.
proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc keep {figures_name key value pick} {
    upvar 1 $figures_name figures
    if {![dict exists $figures $key]} {
        dict set figures $key $value
    } else {
        dict set figures $key [expr "$pick\([dict get $figures $key], $value)"]
    }
}

proc port_figures {ports} {
    set figures {}
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            stop ports "no port $name"
        }
        if {[get_property $port direction] eq "input"} {
            if {[sta::is_clock_src [sta::get_port_pin $port]]} {
                continue
            }
            foreach side {max min} {
                set kind [dict get {max setup min hold} $side]
                foreach transition {rise fall} {
                    set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                                  -group_path_count 1000 -endpoint_path_count 4]
                    foreach end $ends {
                        set target [$end target_clk_edge]
                        if {$target eq "NULL" || $target eq ""} {
                            continue
                        }
                        set clock [$target clock]
                        set edge [dict get {^ rise v fall} [$target transition]]
                        set start [get_property [lindex [get_property $end points] 0] arrival]
                        set data [expr {[ns [$end data_arrival_time]] - $start}]
                        set latency [ns [$end target_clk_delay]]
                        set margin [ns [$end margin]]
                        if {$side eq "max"} {
                            set value [expr {$data - $latency + $margin}]
                        } else {
                            set value [expr {$latency - $data + $margin}]
                        }
                        keep figures [list $name $kind [get_name $clock] $edge $transition] $value max
                    }
                }
            }
        } else {
            foreach vertex [[sta::get_port_pin $port] vertices] {
                foreach transition {rise fall} {
                    foreach side {max min} {
                        set kind [dict get {max latest min earliest} $side]
                        set paths [$vertex path_iterator $transition $side]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                                $paths finish
                                stop figures "unread path tag at $name: '[$path tag]'"
                            }
                            set edge [dict get {^ rise v fall} $mark]
                            set time [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                            keep figures [list $name $kind $clock $edge $transition] $time $side
                        }
                        $paths finish
                    }
                }
            }
        }
    }
    return $figures
}

proc propagate_clocks {sdc} {
    if {![llength [all_clocks]]} {
        stop constraints "$sdc defines no clock"
    }
    set_propagated_clock [all_clocks]
    worst_slack -max
    worst_slack -min
}

# LIBRARIES
foreach library $libraries {
    quiet liberty [list read_liberty $library]
}

# MODEL
# The model's cell takes another name, so that the flat netlist's scd_core
# module never links to it.
set model_copy [file tempfile model_path .lib]
set source [open $model_lib]
set text [read $source]
close $source
set renamed [regsub {cell\s*\(\s*"?scd_core"?\s*\)} $text {cell (scd_core_model)}]
if {$renamed eq $text} {
    stop model "$model_lib holds no cell scd_core"
}
puts -nonewline $model_copy $renamed
close $model_copy
quiet model [list read_liberty $model_path]
file delete $model_path

# The model stands alone in a netlist of its own, with the core's ports.
set cell [lindex [get_lib_cells */scd_core_model] 0]
set names {}
set declarations {}
set connections {}
set members [$cell liberty_port_iterator]
while {[$members has_next]} {
    set port [$members next]
    if {[$port is_pwr_gnd]} {
        continue
    }
    set name [$port name]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
        set indices {}
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            regexp {\[(\d+)\]$} [[$bits next] name] -> index
            lappend indices $index
        }
        $bits finish
        set indices [lsort -integer $indices]
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        lappend declarations "  $direction $name;"
    }
    lappend names $name
    lappend connections ".$name\($name\)"
}
$members finish
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module scd_core_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  scd_core_model u_model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
quiet model [list read_verilog $wrapper_path]
file delete $wrapper_path
quiet model {link_design scd_core_wrapper}
# The model holds no internal instances, so a constraint on one (the
# settings toggle's bound) cannot match it. Only those warnings are let
# through here, an empty -from only on the line of a missing instance, and
# each such instance must be found in the flat core below.
set text [quiet_except model [list read_sdc $sdc] \
              {^Warning (349: .* instance '[^']+' not found|471: .* no valid objects specified for -from)\.$}]
set model_absent [regexp -all -line -inline {^Warning 349: (.*), instance '([^']+)' not found\.$} $text]
set absent_lines {}
foreach {line place name} $model_absent {
    lappend absent_lines $place
}
foreach {line place} [regexp -all -line -inline {^Warning 471: (.*), no valid objects specified for -from\.$} $text] {
    if {$place ni $absent_lines} {
        stop model "read_sdc: $line"
    }
}
unset_timing_derate
propagate_clocks $sdc
set model_figures [port_figures $sample]
pass model "$model_lib read and timed on its own, [dict size $model_figures] figures from [llength $sample] ports"

# FLAT CORE
# The core netlist holds the lanes as instances of scd_lane, and the lane
# netlist gives their contents, so the design is linked flat.
quiet netlist [list read_verilog $core_netlist]
quiet netlist [list read_verilog $lane_netlist]
quiet link {link_design -no_black_boxes scd_core}
foreach {line place name} $model_absent {
    if {![llength [get_cells -quiet $name]]} {
        stop model "the constraints name $name, which is in neither the model nor the flat core"
    }
}
set lanes [get_cells -quiet -filter "ref_name == scd_lane" *]
if {![llength $lanes]} {
    stop link "the core holds no instance of scd_lane"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        stop link "[get_full_name $lane] is a leaf cell, so the lane netlist did not take its place"
    }
}
quiet parasitics [list read_spef $core_spef]
foreach lane $lanes {
    quiet parasitics [list read_spef -path [get_full_name $lane] $lane_spef]
}
set ::clock_tree_built 1
quiet constraints [list read_sdc $sdc]
propagate_clocks $sdc

# The level's derates stay out of the model, as write_timing_model sets them
# aside. Their share is measured first and reported, since the chip must
# cover it on the model's arcs.
set derated_figures [port_figures $sample]
unset_timing_derate
propagate_clocks $sdc
set flat_figures [port_figures $sample]
pass flat "[llength $lanes] lanes linked flat with their parasitics, [dict size $flat_figures] figures"

# OUTPUT ARRIVALS
# Every output's earliest and latest arrival, for the integration notes.
if {[info exists env(MODEL_ARRIVALS)] && $env(MODEL_ARRIVALS) ne ""} {
    set arrivals [port_figures [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]]
    set table [open $env(MODEL_ARRIVALS) w]
    dict for {key value} $arrivals {
        puts $table [join [concat $label $key [format %.3f $value]] "\t"]
    }
    close $table
    pass arrivals "[dict size $arrivals] arrivals of [llength [all_outputs]] outputs written to $env(MODEL_ARRIVALS)"
}

# COMPARISON
# A setup or hold figure below flat, or an output that the model has
# arriving earlier, is optimistic. The model's outputs carry one arrival, so
# their earliest is only reported: it is what the chip would miss for hold
# without the earliest arrivals of the integration notes.
puts [format "%-16s %-8s %-5s %-5s %-5s %9s %9s %9s %9s" port kind clock edge data model flat difference ocv]
set worst {}
set counted {}
foreach key [lsort [dict keys [dict merge $model_figures $flat_figures]]] {
    lassign $key name kind clock edge transition
    set in_model [dict exists $model_figures $key]
    set in_flat [dict exists $flat_figures $key]
    if {!$in_model || !$in_flat} {
        set missing [expr {$in_model ? "no timed path in the flat core" : "no arc in the model"}]
        fail $kind "$name $transition at the $edge edge of $clock: $missing"
        continue
    }
    set model [dict get $model_figures $key]
    set flat [dict get $flat_figures $key]
    set difference [expr {$model - $flat}]
    set ocv [expr {[dict get $derated_figures $key] - $flat}]
    puts [format "%-16s %-8s %-5s %-5s %-5s %9.3f %9.3f %+9.3f %+9.3f" $name $kind $clock $edge $transition \
              $model $flat $difference $ocv]
    dict lappend counted $kind $name
    foreach {figure value} [list $kind $difference ${kind}_ocv $ocv] {
        if {![dict exists $worst $figure] || abs($value) > abs([lindex [dict get $worst $figure] 0])} {
            dict set worst $figure [list $value "$name $transition at $clock $edge"]
        }
    }
    if {$kind eq "earliest"} {
        continue
    }
    set limit [expr {$difference < 0 ? $optimistic : $pessimistic}]
    if {abs($difference) > $limit} {
        set reading [expr {$difference < 0 ? "optimistic" : "pessimistic"}]
        fail $kind [format "%s %s at the %s edge of %s: model %.3f ns, flat %.3f ns, %+.3f ns %s, limit %.3f ns" \
                        $name $transition $edge $clock $model $flat $difference $reading $limit]
    }
}

# A port without a figure on either side, such as one under a false path,
# is named, so that nothing is left out unseen.
set measured [lsort -unique [lmap key [dict keys [dict merge $model_figures $flat_figures]] {lindex $key 0}]]
foreach name $sample {
    if {$name ni $measured} {
        puts "note: $name has no arc in the model and no timed path in the flat core"
    }
}

foreach kind {setup hold latest earliest} {
    if {![dict exists $worst $kind]} {
        fail $kind "no figure at $label"
        continue
    }
    lassign [dict get $worst $kind] difference where
    lassign [dict get $worst ${kind}_ocv] ocv ocv_where
    set ports [llength [lsort -unique [dict get $counted $kind]]]
    puts [format "summary %s at %s: %d ports, model minus flat %+.3f ns at worst (%s), derates %+.3f ns at most (%s)" \
              $kind $label $ports $difference $where $ocv $ocv_where]
}
if {!$::failures} {
    pass model "setup, hold and clock to output within -$optimistic and +$pessimistic ns of flat timing at $label"
}

finish
