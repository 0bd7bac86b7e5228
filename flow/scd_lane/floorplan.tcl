source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] ../common/scan.tcl]

scd::open_stage slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The lane is held at a final utilization of 50%: logic, taps, the clock
# tree, repair buffers and antenna diodes over the core area. The back end
# adds 38.3% to the area of the synthesized and scan cells: the trial t50b
# held 165,950 um2 after its clock tree stage, and lane-g6 added 9,850 um2
# from global route to the end.
set final_utilization 0.50
set growth 0.383
set aspect [expr {470.0 / 700.0}]

set synth_area [scd::cell_area]
set scan_area [scd::scan_area_increase]
set core_area [expr {($synth_area + $scan_area) * (1.0 + $growth) / $final_utilization}]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# A margin of 10 sites and 2 rows keeps the pins clear of the rows.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, scan %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $synth_area $scan_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(SCD_PLATFORM_DIR)/make_tracks.tcl

# PINS
# Rounds arrive from ingest on the west face and masks leave for the commit
# spine on the east face. The clock enters at the middle of the west face.
# Settings, reset and scan inputs come from the west with the rounds, which
# faces the wide load channel; status and the chain ends go east with the
# masks. A port that no rule below names stops the stage.
set sides {
  left  {clk rst_n rnd_* cfg_* scan_en scan_in*}
  right {msk_* sts_* scan_out*}
}
set placed {}
foreach {side patterns} $sides {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed && $name ni {clk}} {
        lappend names $name
      }
    }
  }
  lappend placed {*}$names
  set_io_pin_constraint -region $side:* -pin_names $names
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed && $name ne "clk"} {
    error "floorplan: no side for port $name"
  }
}

# Buses keep their bit order along the face.
foreach bus {rnd_data msk_data} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string first "$bus\[" [$bterm getName]] == 0} {
      lappend bits [$bterm getName]
    }
  }
  if {[llength $bits]} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
  }
}

set pin_width 0.3
place_pin -pin_name clk -layer met3 -location [list 0 [expr {$die_height / 2}]] \
  -pin_size [list $pin_width $pin_width] -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
scd::write_stage
