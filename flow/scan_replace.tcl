# swap every flop for its scan twin
# DFFHQNx<n> and SDFHx<n> share QN = !D, so the functional logic is unchanged. odb cannot swap
# masters with different pin lists, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_swapped
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan flops: $swapped"
