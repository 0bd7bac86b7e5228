# Usage: openroad -no_init -exit congestion_map.tcl, with MAP_DB (a globally
# routed database), MAP_CSV (output) and MAP_REGIONS ("columns rows")

read_db $::env(MAP_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion map: $::env(MAP_DB) has no global routing grid"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# GCELLS
set csv [open $::env(MAP_CSV) w]
puts $csv "layer,x0,y0,x1,y1,capacity,usage"
array set total {}
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  set total($name,capacity) 0.0
  set total($name,usage) 0.0
  set total($name,over) 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      puts $csv [format "%s,%.2f,%.2f,%.2f,%.2f,%g,%g" $name \
        [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
        [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
        $capacity $usage]
      set total($name,capacity) [expr {$total($name,capacity) + $capacity}]
      set total($name,usage) [expr {$total($name,usage) + $usage}]
      if {$usage > $capacity} {
        incr total($name,over)
      }
    }
  }
  puts [format "congestion: %s usage %.1f%% of capacity, %d gcells over" $name \
    [expr {100.0 * $total($name,usage) / max(1.0, $total($name,capacity))}] $total($name,over)]
}
close $csv
