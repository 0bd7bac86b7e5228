namespace eval scd {}

# Masters of the placed cells by name, taken before an ECO changes any.
proc scd::placed_masters {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [$inst getMaster]
    }
  }
  return $placed
}

# Legalizes new and resized cells. A cell that keeps its master is locked, so
# that it and the wires on its pins stay where they are.
proc scd::legalize_changed {placed} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of the block that carry no wire, by name.
proc scd::unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Takes the non-default rule off every net that keeps its wires, and returns
# the nets with their rules for scd::restore_rules.
proc scd::lift_rules_of_routed_nets {} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend lifted $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $lifted
}

proc scd::restore_rules {lifted} {
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }
}
