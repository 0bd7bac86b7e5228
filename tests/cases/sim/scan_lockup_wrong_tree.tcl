# A lockup latch clocked from another region's tree
foreach inst [$block getInsts] {
  if {[is_lockup_latch [$inst getMaster]]} {
    set latch $inst
    break
  }
}
set own [clock_branch $latch]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set branch [clock_branch $inst]
  if {$branch ne $own && [string match clk_core_* $branch]} {
    [$latch findITerm GATE_N] disconnect
    [$latch findITerm GATE_N] connect [$clock getNet]
    puts "case: [$latch getName] moved from $own to $branch"
    break
  }
}
