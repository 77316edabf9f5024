# picture of a saved database
# OpenROAD draws nothing offscreen here, so this session writes the outlines (and the router's
# congestion map) to a table, and KLayout draws the picture from it.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config/$::env(LEVEL).tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach partition $partition_blackboxes {
  read_lef $::env(BUILD_DIR)/$partition/$partition.lef
}
read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set table $::env(IMAGE_FILE).csv

# outlines
set channel [open $table w]
proc box_row {channel kind box {value 0}} {
  global units
  puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f,%s" $kind [expr {[$box xMin] / $units}] \
    [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] $value]
}
box_row $channel die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind flop
  } elseif {[regexp {^ICG} $master]} {
    set kind clock
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  box_row $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_row $channel pin $box
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_row $channel region $box
  }
}

# congestion
if {$::env(IMAGE_VIEW) eq "congestion"} {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  set tech [[ord::get_db] getTech]
  if {[llength $partition_blackboxes] > 0} {
    set above_top [$tech findRoutingLayer [expr {[[$tech findLayer $top_routing_layer] getRoutingLevel] + 1}]]
    set_routing_layers -signal M2-[$above_top getName] -clock M4-[$above_top getName]
    set_global_routing_layer_adjustment [$above_top getName] 1.0
  }
  global_route -allow_congestion -congestion_iterations 20
  gui::dump_heatmap Routing $table.heat
  set heat [open $table.heat]
  gets $heat
  while {[gets $heat line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    puts $channel "congestion,$x0,$y0,$x1,$y1,$value"
  }
  close $heat
  file delete $table.heat
}
close $channel

exec klayout -b -r $::env(FLOW_DIR)/image.py -rd table=$table -rd image=$::env(IMAGE_FILE) \
  -rd view=$::env(IMAGE_VIEW)
file delete $table
