# Chain 2 without its tenth flop
set skipped [lindex $chain_flops(2) 9]
set next [lindex $chain_flops(2) 10]
set net [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $net
puts "case: chain 2 skips [$skipped getName]"
