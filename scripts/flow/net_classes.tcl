# Usage: openroad -no_init -exit net_classes.tcl, with MAP_DB a globally
# routed lane database

read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]

# Round of a lattice register (L), of a wave position (W), or its role.
proc reg_tag {name} {
  set i {\\?\[([0-9]+)\\?\]}
  if {[regexp "^grown_spatial${i}_reg" $name -> b]} { return "L[expr {$b / 81}]" }
  if {[regexp "^grown_temporal${i}_reg" $name -> b]} { return "L[expr {$b / 40}]" }
  if {[regexp "^defect_first${i}_reg" $name -> b]} { return "L0" }
  if {[regexp "^defect_second${i}_reg" $name -> b]} { return "L1" }
  if {[regexp "^defect_rest${i}_reg" $name -> b]} { return "L[expr {2 + $b / 40}]" }
  if {[regexp "^g_row${i}\\.(odd|boundary)_q${i}_reg" $name -> r k p]} { return "L[expr {$p / 5}]" }
  if {[regexp "^u_wave/(held|prior)_\[a-z\]+${i}_reg" $name -> k p]} { return "W[expr {$p / 5}]" }
  if {[regexp "^round_q" $name]} { return "load" }
  if {[regexp "^msk_data" $name]} { return "mask" }
  return "ctrl"
}
proc is_seq {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {__(s?df|dl|sdl|edf|sedf)} $master]
}
# CONES
# Registers behind and ahead of each net, through combinational cells.
array set back {}
array set fwd {}
proc sources {net depth} {
  global back
  if {[info exists back($net)]} { return $back($net) }
  set result {}
  if {$depth > 14} { return $result }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_seq $inst]} { lappend result [reg_tag [$inst getName]]; continue }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set next [$input getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      lappend result {*}[sources $next [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { lappend result "port" } }
  set result [lsort -unique $result]
  set back($net) $result
  return $result
}
proc sinks {net depth} {
  global fwd
  if {[info exists fwd($net)]} { return $fwd($net) }
  set result {}
  if {$depth > 14} { return $result }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_seq $inst]} { lappend result [reg_tag [$inst getName]]; continue }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set next [$output getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      lappend result {*}[sinks $next [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend result "port" } }
  set result [lsort -unique $result]
  set fwd($net) $result
  return $result
}
proc classify {net} {
  if {[$net getSigType] eq "CLOCK"} { return clock }
  set name [$net getName]
  foreach iterm [$net getITerms] {
    set mt [[$iterm getMTerm] getName]
    if {$mt eq "SCE"} { return scan_enable }
    if {$mt eq "CLK" || $mt eq "GATE"} { return clock }
  }
  set src [sources $net 0]
  set snk [sinks $net 0]
  set pins [llength [$net getITerms]]
  set src_l [lsort -unique [lsearch -all -inline -glob $src L*]]
  set src_w [lsort -unique [lsearch -all -inline -glob $src W*]]
  set snk_l [lsort -unique [lsearch -all -inline -glob $snk L*]]
  set snk_w [lsort -unique [lsearch -all -inline -glob $snk W*]]
  if {[llength $src_l] == 0 && [llength $src_w] == 0 && [lsearch $src load] < 0 && [lsearch $src port] < 0} { return control }
  if {[llength $src_l] == 0 && [llength $src_w] == 0} { return ports }
  if {[llength $src_w] >= 1 && [llength $snk_l] >= 1} { return wave_out }
  if {[llength $src_w] >= 2} { return wave_scan }
  if {[llength $src_w] == 1} { return wave_local }
  if {[llength $snk_w] >= 1 && [llength $snk_l] == 0} { return row_mux }
  set rounds [lsort -unique [concat $src_l $snk_l]]
  if {[llength $rounds] > 2} { return lattice_wide }
  if {[llength $rounds] == 2} { return temporal }
  return spatial
}

# DEMAND
# Guides counted in gcells along their direction, and again where the
# gcell is full.
array set demand {}
array set count {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set class [classify $net]
  incr count($class)
  set bounds [$net getTermBBox]
  if {![info exists span($class)]} { set span($class) {0 0} }
  lassign $span($class) sx sy
  set span($class) [list [expr {$sx + [$bounds dx] / double($dbu)}] [expr {$sy + [$bounds dy] / double($dbu)}]]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {$layer in {met1 met3}} { set cells [expr {max(1, round(double([$box dx]) / $gx))}] } else { set cells [expr {max(1, round(double([$box dy]) / $gy))}] }
    set key "$class,$layer"
    if {![info exists demand($key)]} { set demand($key) 0; set hot($key) 0 }
    incr demand($key) $cells
    set first_x [$grid getXIdx [expr {[$box xMin] + 1}]]
    set last_x [$grid getXIdx [expr {[$box xMax] - 1}]]
    set first_y [$grid getYIdx [expr {[$box yMin] + 1}]]
    set last_y [$grid getYIdx [expr {[$box yMax] - 1}]]
    set guide_layer [$guide getLayer]
    for {set i $first_x} {$i <= $last_x} {incr i} {
      for {set j $first_y} {$j <= $last_y} {incr j} {
        if {[$grid getUsage $guide_layer $i $j] >= [$grid getCapacity $guide_layer $i $j]} { incr hot($key) }
      }
    }
  }
}
set layers {met1 met2 met3 met4}
puts [format "%-16s %6s %8s %8s %8s %8s %9s %9s %6s %6s %6s %6s" class nets {*}$layers hpwl_x hpwl_y hot1 hot2 hot3 hot4]
foreach class [lsort [array names count]] {
  set line [format "%-16s %6d" $class $count($class)]
  foreach layer $layers { append line [format " %8d" [expr {[info exists demand($class,$layer)] ? $demand($class,$layer) : 0}]] }
  append line [format " %9.0f %9.0f" {*}$span($class)]
  foreach layer $layers { append line [format " %6d" [expr {[info exists hot($class,$layer)] ? $hot($class,$layer) : 0}]] }
  puts $line
}
