set stage_input $::env(LEVEL_DIR)/8_finish.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# scan enable, cut as in the earlier stages
set_false_path -from [get_ports scan_en]
set eco_dir $level_dir/eco
file mkdir $eco_dir

# parasitics of the routed database
# The finish stage's extraction gives the same worst hold slack as sign-off's own (-6.0 ps at the
# fast corner on the bank group, run r21), so the round needs no sign-off run ahead of it.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/8_finish.spef
}

# hold by Vt
# A cell on a failing hold path is swapped to its slower Vt twin, whose layout differs only in the Vt
# layers, so the routing stays as it is. One cell of each failing path is swapped in a round, from
# the endpoint back to the launching flop, while setup keeps its floor.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  return [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
}
set setup_floor [expr {min([sta::worst_slack -max -scene slow], $route_setup_margin_ps)}]
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -scene fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $route_hold_margin_ps] {
    set drivers {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_driver] && [$pin instance] ne "NULL"} {
        set inst [$pin instance]
        lappend drivers [get_full_name $inst]
        if {[$inst find_pin CLK] ne "NULL"} {
          break
        }
      }
    }
    lappend failing $drivers
  }
  set changed 0
  foreach drivers $failing {
    foreach name $drivers {
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set twin [slower_twin $master]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      if {[sta::worst_slack -max -scene slow] < $setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swapped
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts "cells swapped to a slower Vt: $swapped"

# New cells are placed and routed only while setup or hold still fails.
set hold_wns [sta::worst_slack -min -scene fast]
set setup_wns [sta::worst_slack -max -scene slow]
set repair [expr {$setup_wns < 0 || $hold_wns < 0}]
puts [format "after the swaps: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

# placement before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
if {$repair} {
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
}

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# nets over the changed cells
# A new or moved cell can land under the M1 and M2 wiring of nets that only pass over it, which the
# detailed router cannot move without their guides. Every net with an M1 or M2 guide in a global-route
# cell that a changed cell covers is routed again along its old guides.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set covered {}
foreach inst $changed {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $gcell}]} {$x <= [$box xMax] / $gcell} {incr x} {
    for {set y [expr {[$box yMin] / $gcell}]} {$y <= [$box yMax] / $gcell} {incr y} {
      dict set covered $x,$y 1
    }
  }
}
set lower_layers {}
foreach layer {M1 M2} {
  lappend lower_layers [[ord::get_db_tech] findLayer $layer]
}
set passing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ni $lower_layers} {
      continue
    }
    set box [$guide getBox]
    set hit 0
    for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell && !$hit} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
        if {[dict exists $covered $x,$y]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      incr passing
      break
    }
  }
}
puts "nets passing over changed cells: $passing"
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
if {$repair} {
  global_route -end_incremental -congestion_report_file $eco_dir/grt_congestion.rpt
}

# The detailed router routes every net that carries a route guide, and the database keeps the guides
# of the first global route. Only the nets of the round keep theirs.
set open_nets [dict size $touched]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
puts "nets to route: $open_nets"

# router markers, those of the route stage when nothing is routed again
set markers_file $level_dir/7_grt.metrics
if {$open_nets > 0} {
  detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set markers 0
  if {[file exists $eco_dir/route_drc.rpt]} {
    set channel [open $eco_dir/route_drc.rpt]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
} else {
  set channel [open $markers_file]
  set routed [dict create {*}[read $channel]]
  close $channel
  set markers [dict get $routed drc_markers]
  set antenna_nets [dict get $routed antenna_nets]
}
puts "router markers: $markers, antenna violations: $antenna_nets"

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
set channel [open $level_dir/final.metrics a]
puts $channel "drc_markers $markers"
puts $channel "antenna_nets $antenna_nets"
puts $channel "eco_cells_swapped $swapped"
puts $channel "eco_cells_added $added"
puts $channel "eco_nets_rerouted $rerouted"
close $channel
