# Usage: openroad -no_init -exit row_density.tcl, with MAP_DB a placed lane
# database; cell and flop area in 10 um bands across the lane

read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set band 10.0

array set flops {}
array set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {tap|fill|decap} $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set index [expr {int([lindex [$inst getOrigin] 1] / $dbu / $band)}]
  if {![info exists cells($index)]} {
    set cells($index) 0.0
    set flops($index) 0.0
  }
  set cells($index) [expr {$cells($index) + $area}]
  if {[regexp {__(s?df|dl)} $name]} {
    set flops($index) [expr {$flops($index) + $area}]
  }
}
foreach index [lsort -integer [array names cells]] {
  puts [format "y %5.0f um  cells %5.1f%%  flops %5.1f%%" [expr {$index * $band}] \
    [expr {100.0 * $cells($index) / ($width * $band)}] [expr {100.0 * $flops($index) / ($width * $band)}]]
}
