set stage_input $::env(LEVEL_DIR)/final.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# scan enable, cut as in the earlier stages
set_false_path -from [get_ports scan_en]
set level_dir $level_dir/eco
file mkdir $level_dir

# sign-off's parasitics
# The repair works on the parasitics that sign-off extracted from this same database, one file for
# each corner, and estimates only the nets that it changes.
foreach {corner name} {slow SS fast FF} {
  set spef $::env(SIGNOFF_DIR)/parasitics/$name.spef
  set channel [open $spef]
  set divider "/"
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "*DIVIDER"} {
      set divider [lindex $line 1]
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
report_stage eco_before

# placement before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

# Cells that kept their size stay where they are, and only new and resized cells are legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "cells added: $added, nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $level_dir/grt_congestion.rpt

detailed_route -output_drc $level_dir/route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $level_dir/antenna.rpt

# fill and outputs
filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}
report_stage final
report_clock_arrival final
