# Every supply pin must sit on a net. Cells that repair adds take their
# supplies only from global_connect, so a stage that adds cells runs it and
# then calls this.
proc scd_check_supplies {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins on no net, first [lrange $open_pins 0 4]"
  }
  puts "supplies: every supply pin is on a net"
}
