namespace eval scd {
  variable pin_caps
}

# Rectilinear spanning tree length over {x y} points, Prim's method.
proc scd::span {points} {
  set count [llength $points]
  if {$count < 2} { return 0.0 }
  set reach {}
  lassign [lindex $points 0] x0 y0
  foreach point $points {
    lassign $point x y
    lappend reach [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set inside [lrepeat $count 0]
  lset inside 0 1
  set total 0.0
  for {set step 1} {$step < $count} {incr step} {
    set best -1
    set best_reach 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && [lindex $reach $i] < $best_reach} {
        set best $i
        set best_reach [lindex $reach $i]
      }
    }
    lset inside $best 1
    set total [expr {$total + $best_reach}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance < [lindex $reach $i]} { lset reach $i $distance }
    }
  }
  return $total
}

# Mean place of sinks given as {object x y ...}.
proc scd::centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A point {x y} that is the given length along the L-shaped path from one
# point to another, x first.
proc scd::along {from to length} {
  lassign $from x y
  lassign $to tx ty
  set dx [expr {min(abs($tx - $x), $length)}]
  set x [expr {$tx < $x ? $x - $dx : $x + $dx}]
  set dy [expr {min(abs($ty - $y), $length - $dx)}]
  set y [expr {$ty < $y ? $y - $dy : $y + $dy}]
  return [list $x $y]
}

# Where the shortest paths from the origin to a and to b part, on one axis.
proc scd::meet {a b origin} {
  if {($a - $origin) * ($b - $origin) <= 0} { return $origin }
  return [expr {abs($a - $origin) < abs($b - $origin) ? $a : $b}]
}

# Capacitance of a cell's pin in the first Liberty read, the slow corner's,
# in pF.
proc scd::pin_cap {iterm} {
  variable pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_caps($key)
}
