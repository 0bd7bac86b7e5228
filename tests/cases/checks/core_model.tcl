# Usage: sta -no_splash -exit tests/cases/checks/core_model.tcl, from the project's root with PDK_ROOT set

set cases tests/cases/checks
close [file tempfile written .lib]
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $cases/core.v
read_verilog $cases/lane.v
link_design scd_core
read_spef $cases/core.spef
foreach lane [get_cells u_lane*] {
    read_spef -path [get_full_name $lane] $cases/lane.spef
}
read_sdc $cases/clock.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name scd_core_slow -cell_name scd_core $written
set channel [open $written]
set model [read $channel]
close $channel
file delete $written

proc write_case {name note text} {
    set channel [open [file join $::cases $name] w]
    puts $channel "/* Written by tests/cases/checks/core_model.tcl: $note */"
    puts -nonewline $channel $text
    close $channel
}

# CASES
write_case core_model.lib "the case core's model at ss_100C_1v60" $model

# The rising setup arc of data_in made 0.1 ns shorter, so the model reads
# optimistic.
if {![regexp {(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)} $model \
          -> head value]} {
    error "core_model: no rising setup arc in the model"
}
set shifted [regsub {timing_type : setup_rising;(\s*rise_constraint\(scalar\) \{\s*values\(")[-0-9.]+} $model \
                 "timing_type : setup_rising;\\1[format %.5f [expr {$value - 0.1}]]"]
write_case core_model_setup_shifted.lib "setup of data_in 0.1 ns shorter than written" $shifted

# The clock to output arc of data_out left out.
set start [string first {related_pin : "clk";} $model [string first {pin("data_out")} $model]]
set open [string last "timing()" $model $start]
set depth 0
for {set index [string first "\{" $model $open]} {$index < [string length $model]} {incr index} {
    switch -- [string index $model $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set dropped [string replace $model $open $index ""]
write_case core_model_arc_missing.lib "clock to output arc of data_out left out" $dropped
