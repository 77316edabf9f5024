# deliberate test fault: every other LVT or RVT cell that has an SLVT twin is swapped to it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [incr seen] % 2} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(FAULT_DATABASE)
