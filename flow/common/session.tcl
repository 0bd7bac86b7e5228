# Session set-up shared by every level's OpenROAD stages.
#
# Environment, set by the Makefile:
#   SCD_DESIGN                 top module
#   SCD_INPUT, SCD_OUTPUT      the stage's database in and its result out
#   SCD_SDC                    the level's flow SDC
#   SCD_BUILD                  the level's build folder
#   SCD_SLOW_LIBS, SCD_FAST_LIBS, SCD_TYPICAL_LIBS   Liberty by corner
#   SCD_LABEL_slow and the like   the kit's name for each corner
#   SCD_PLATFORM_DIR           the ORFS platform (tracks, RC, tap rule)
#   SCD_CORNER                 views only: the one corner of the session
#   SCD_CLOCK_BUDGET           views only: clock insertion inside the block at
#                              that corner, ns, until the block has a tree

namespace eval scd {}
source [file join [file dirname [info script]] wire_rc.tcl]

# Liberty for the corners named (slow, fast, typical), one OpenROAD corner each.
proc scd::read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(SCD_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
}

proc scd::corner_label {corner} {
  return $::env(SCD_LABEL_$corner)
}

# The stage's input database, libraries, constraints and wire model.
proc scd::open_stage {corners} {
  scd::read_libraries $corners
  read_db $::env(SCD_INPUT)
  scd::read_constraints
  scd::set_wire_model
}

# The level's SDC carries its derates, which sign-off reads from it too.
proc scd::read_constraints {} {
  read_sdc $::env(SCD_SDC)
}

# Cells the flow never uses: probe and low-power cells, as in the platform,
# and the enable flops, whose scan twin is slow. Delay cells are kept for
# hold repair and stay out of repair_design's buffering.
proc scd::exclude_cells {{delay_cells 0}} {
  set cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  }
  if {!$delay_cells} {
    lappend cells sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* \
      sky130_fd_sc_hd__dlymetal*
  }
  set_dont_use $cells
}

proc scd::set_wire_model {} {
  scd::apply_wire_rc $::env(SCD_DESIGN)
}

proc scd::write_stage {} {
  write_db $::env(SCD_OUTPUT)
}

# Area of placed standard cells, or of all cells, in um2.
proc scd::cell_area {{filter all}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$filter eq "logic" && [$master getType] ne "CORE"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc scd::core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}
