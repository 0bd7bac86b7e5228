source [file join [file dirname [info script]] session.tcl]

set view $::env(SCD_VIEW)
set output $::env(SCD_OUTPUT)

switch $view {
  abstract {
    read_db $::env(SCD_INPUT)
    # write_abstract_lef blocks, on each layer that holds a shape, the
    # bounding box of the block's shapes: the rows on the placed block, the
    # wires to its pins as well on the routed one. An obstruction over the
    # whole die makes that box the die for both, so that the level above,
    # laid out on the placed block's abstract, routes around the same
    # obstructions as the routed block's abstract gives, and never over
    # the routed block's wires between its rows and its edge.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    write_abstract_lef -bloat_occupied_layers $output
  }

  spef {
    # The kit's rules of one corner, with its cut resistances.
    read_db $::env(SCD_INPUT)
    scd::set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(SCD_EXTRACT_RULES)
    write_spef $output
  }

  netlist {
    read_db $::env(SCD_INPUT)

    # Fill cells hold no devices, so neither netlist lists them. Taps hold
    # only well ties and stay in the netlist with supplies.
    set fill {}
    set taps {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[string match *__fill_* [$master getName]]} {
          lappend fill [$master getName]
        } elseif {[string match *__tapvpwrvgnd_* [$master getName]]} {
          lappend taps [$master getName]
        }
      }
    }
    write_verilog -remove_cells [concat $fill $taps] $output
    write_verilog -include_pwr_gnd -remove_cells $fill [file rootname $output].pg.v
  }

  liberty {
    # With several corners loaded, every model would get the slow corner's
    # clock to output, so a session writes one corner.
    set corner $::env(SCD_CORNER)

    # No driving cells here: write_timing_model would count the clock port's
    # driver into every arc.
    set ::scd_view 1
    scd::read_libraries $corner
    read_db $::env(SCD_INPUT)

    # ROUTED OR PLACED BLOCK
    # On the routed block the built tree gives the clock latency that the
    # model's arcs carry. On the placed block its insertion budget stands in.
    if {[info exists ::env(SCD_SPEF)]} {
      read_spef $::env(SCD_SPEF)
      set ::clock_tree_built 1
      scd::read_constraints
      set_propagated_clock [all_clocks]
    } elseif {[info exists ::env(SCD_CLOCK_BUDGET)]} {
      scd::read_constraints
      scd::set_wire_model
      estimate_parasitics -placement
      set_clock_latency $::env(SCD_CLOCK_BUDGET) [all_clocks]
    } else {
      error "views: a timing model needs SCD_SPEF of the routed block or SCD_CLOCK_BUDGET of the placed one"
    }

    # DRIVING CELLS
    # The level's SDC must leave them out while scd_view is set. A written
    # copy of the constraints shows any that remain.
    set constraints [file tempfile constraints_file]
    close $constraints
    write_sdc -no_timestamp $constraints_file
    set constraints [open $constraints_file]
    set written [read $constraints]
    close $constraints
    file delete $constraints_file
    if {[regexp {set_driving_cell[^\n]*} $written line]} {
      error "views: the timing model would count a driving cell into its arcs: $line"
    }

    report_clock_latency -digits 3

    # Clock-to-output arcs carry the latest arrival only, so they are
    # optimistic for hold wherever the level above times the block through
    # this model. Hold from the lanes into the core is judged on the flat
    # netlists at ss and at ff (make flat-timing), and the chip gets the
    # core's earliest output arrivals from the output arrival table.
    write_timing_model -library_name $::env(SCD_DESIGN)_$corner -cell_name $::env(SCD_DESIGN) $output
  }

  sdc {
    # Every corner is loaded, so that the reference register of the port
    # budgets is the one nearest the mean clock arrival at all of them.
    scd::read_libraries {slow typical fast}
    read_db $::env(SCD_INPUT)
    foreach corner {slow typical fast} {
      read_spef -corner $corner $::env(SCD_SPEF_$corner)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SCD_MODE_SDC)
    write_sdc -no_timestamp $output
  }

  default {
    error "views: no view named $view"
  }
}

# Some writers only warn when they have nothing to write.
if {![file exists $output] || [file size $output] == 0} {
  error "views: nothing written to $output"
}
