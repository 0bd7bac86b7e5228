# GATE AREA OF EACH CELL PIN
# The database holds these, but its Tcl interface cannot return them, so
# they are read from the LEFs that the database was built from. A pin with
# only a diffusion area (a diode) drives no gate.
set gate_area [dict create]
set diffusion_area [dict create]
foreach lef $::env(SCD_ANTENNA_LEFS) {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set known [expr {[dict exists $gate_area $macro $pin] ? [dict get $gate_area $macro $pin] : 0.0}]
      dict set gate_area $macro $pin [expr {max($known, $area)}]
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s} $line]} {
      dict set diffusion_area $macro $pin 1
    }
  }
  close $file
}

# GATE AREA BEHIND EACH INPUT
# A pin that drives no gate inside the block gets the conservative 0.06 um2
# that the SRAM views carry.
read_db $::env(SCD_INPUT)
set block [ord::get_db_block]
set pin_area [dict create]
set defaulted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set area 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $gate_area $master $pin]} {
        set area [expr {$area + [dict get $gate_area $master $pin]}]
      } elseif {![dict exists $diffusion_area $master $pin]} {
        error "abstract_antenna: no antenna area for $master/$pin behind [$bterm getName]"
      }
    }
  }
  if {$area == 0.0} {
    set area 0.06
    lappend defaulted [$bterm getName]
  }
  dict set pin_area [$bterm getName] $area
}

# INPUTS OF THE PLACED LANE
# The core is laid out on the placed lane, and the lane's hold repair can
# still put a smaller gate behind a pin than the placed one (a 0.126 um2
# delay cell before a 0.2475 um2 port buffer). With SCD_INPUT_GATE_AREA set,
# every input takes at most that area, which stays under the smallest gate
# that the lane places behind a pin and leaves the rest of the ratio to the
# lane's own metal.
if {[info exists ::env(SCD_INPUT_GATE_AREA)]} {
  set floor $::env(SCD_INPUT_GATE_AREA)
  if {![string is double -strict $floor] || $floor <= 0.0} {
    error "abstract_antenna: SCD_INPUT_GATE_AREA is '$floor', not a positive area"
  }
  dict for {name area} $pin_area {
    dict set pin_area $name [expr {min($area, $floor)}]
  }
  puts [format "abstract_antenna: every input given at most %.4f um2" $floor]
}

# ABSTRACT WITH GATE AREAS
set abstract [open $::env(SCD_ABSTRACT)]
set lef [open $::env(SCD_OUTPUT) w]
puts $lef "# Written by write_abstract_lef from [file tail $::env(SCD_INPUT)], with antenna gate areas added by flow/common/abstract_antenna.tcl"
set pin ""
set added 0
while {[gets $abstract line] >= 0} {
  puts $lef $line
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent] && [dict exists $pin_area $pin]} {
    puts $lef [format "%sANTENNAGATEAREA %.4f ;" $indent [dict get $pin_area $pin]]
    incr added
  }
}
close $abstract
close $lef

if {$added != [dict size $pin_area]} {
  error "abstract_antenna: [dict size $pin_area] inputs in the database, $added in the abstract"
}
set areas [dict values $pin_area]
puts [format "abstract_antenna: %d inputs, gate area %.4f to %.4f um2, %d at the default 0.06 um2 (%s)" \
  $added [tcl::mathfunc::min {*}$areas] [tcl::mathfunc::max {*}$areas] [llength $defaulted] [join $defaulted]]
