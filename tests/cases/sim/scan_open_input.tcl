# Sixth flop of chain 1 with its scan input left open
set flop [lindex $chain_flops(1) 5]
[$flop findITerm SCD] disconnect
puts "case: [$flop getName] has no scan input"
