# deliberate test fault: one flop of a chain is bypassed, so the chain shifts one flop short
read_db $::env(DATABASE)
set block [ord::get_db_block]

set chain_flops {}
set channel [open $::env(SCAN_LISTING)]
while {[gets $channel line] >= 0} {
  if {[lindex [split $line] 0] == $::env(FAULT_CHAIN)} {
    lappend chain_flops [lindex [split $line] 1]
  }
}
close $channel

set position $::env(FAULT_POSITION)
set skipped [$block findInst [lindex $chain_flops $position]]
set next [$block findInst [lindex $chain_flops [expr {$position + 1}]]]
set next_input [$next findITerm SI]
$next_input disconnect
$next_input connect [[$skipped findITerm SI] getNet]
puts "chain $::env(FAULT_CHAIN): [$skipped getName] bypassed, [$next getName] takes its scan input"
write_db $::env(FAULT_DATABASE)
