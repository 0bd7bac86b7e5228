source [file join [file dirname [info script]] session.tcl]

# The abstract alone when SCD_CORNER is empty, else the timing model of that
# one corner. With several corners loaded, every model would get the slow
# corner's clock to output.
set corner $::env(SCD_CORNER)
if {$corner eq ""} {
  read_db $::env(SCD_INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(SCD_OUTPUT)
  exit
}

# No driving cells here: write_timing_model would count the clock port's
# driver into every arc.
set ::scd_view 1
scd::read_libraries $corner
read_db $::env(SCD_INPUT)
scd::read_constraints
scd::set_wire_model
estimate_parasitics -placement

# The tree inside the block is not built yet, so its insertion budget stands
# in for it, and the model's arcs carry it.
if {[info exists ::env(SCD_CLOCK_BUDGET)] && $::env(SCD_CLOCK_BUDGET) ne ""} {
  set_clock_latency $::env(SCD_CLOCK_BUDGET) [all_clocks]
}

write_timing_model -library_name $::env(SCD_DESIGN)_$corner -cell_name $::env(SCD_DESIGN) \
  $::env(SCD_OUTPUT)
