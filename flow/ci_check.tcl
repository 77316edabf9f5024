set stage_input $::env(LEVEL_DIR)/4_place.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set failures {}

# constraints
estimate_parasitics -placement
set setup_report $level_dir/ci_check_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  puts $setup_text
  lappend failures "check_setup is not clean"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ci-flow checks passed: constraints, [llength $macros] macros, supplies"
