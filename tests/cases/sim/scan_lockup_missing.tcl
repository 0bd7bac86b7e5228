# The first lockup latch that sits between two region trees, taken out
proc launching_flop {latch} {
  set net [[$latch findITerm D] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set chosen NULL
foreach inst [$block getInsts] {
  if {![is_lockup_latch [$inst getMaster]]} continue
  set flop [launching_flop $inst]
  set next [chain_sinks [[$inst findITerm Q] getNet] 0]
  if {$flop eq "NULL" || [llength $next] != 1 || [lindex $next 0 0] ne "flop"} continue
  if {[clock_branch $flop] ne [clock_branch [lindex $next 0 1]]} {
    set chosen $inst
    break
  }
}
if {$chosen eq "NULL"} {
  error "case: no lockup latch between two region trees"
}
set input [[$chosen findITerm D] getNet]
foreach iterm [[[$chosen findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "case: [$chosen getName] taken out"
odb::dbInst_destroy $chosen
