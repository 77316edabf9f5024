set level $::env(LEVEL)
set database $::env(DATABASE)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config/$level.tcl

# targets
set utilisation_target [dict get {vrf_bank_group 53.0 vrf_compress 50.0 palisade_vrf {} palisade_vrf_b {}} $level]
set utilisation_tolerance 3.0
set top_layer [dict get {vrf_bank_group M6 vrf_compress M6 palisade_vrf M7 palisade_vrf_b M7} $level]
set channel_limit 12.0
set side_pin_height 0.9

# open items
# A miss that is allowed to land stands in signoff/pending under floorplan/LEVEL/ITEM, and is
# printed as open. A row under which nothing fails is itself a failure.
set pending [dict create]
set channel [open signoff/pending]
foreach line [split [read $channel] "\n"] {
  if {[regexp "^floorplan/$level/(\\S+)\\s+(.*)$" $line -> item reason]} {
    dict set pending $item $reason
  }
}
close $channel

set passed 0
set open 0
set failed 0
set opened {}
proc verdict {item ok detail} {
  global passed open failed pending opened
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } elseif {[dict exists $pending $item]} {
    incr open
    lappend opened $item
    puts "OPEN $item: $detail \[pending: [dict get $pending $item]\]"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set core [$block getCoreArea]

proc um {value} {
  global units
  return [expr {$value / $units}]
}

# pins
# Each pin gets its edge and its span along that edge, in um.
set pin_side [dict create]
set pin_span [dict create]
set pin_layers [dict create]
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$side eq ""} {
    lappend off_edge $name
    continue
  }
  dict set pin_side $name $side
  if {$side in {south north}} {
    dict set pin_span $name [list [um [$box xMin]] [um [$box xMax]]]
  } else {
    dict set pin_span $name [list [um [$box yMin]] [um [$box yMax]]]
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict set pin_layers $name [[$pin_box getTechLayer] getName] 1
    }
  }
}
verdict pins/edge [expr {[llength $off_edge] == 0}] \
  "[dict size $pin_side] signal pins on the die edge, [llength $off_edge] off it [lrange $off_edge 0 4]"

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins whose names match a pattern stand on one edge
proc check_side {side patterns} {
  global pin_side
  set found 0
  set wrong {}
  dict for {name where} $pin_side {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr found
        if {$where ne $side} {
          lappend wrong "$name ($where)"
        }
        break
      }
    }
  }
  verdict pins/$side [expr {$found > 0 && [llength $wrong] == 0}] \
    "$found pins of [join $patterns { }], [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# groups of pins follow each other along an edge, each group's pins together
proc group_range {names} {
  global pin_span
  set low 1e9
  set high -1e9
  foreach name $names {
    if {![dict exists $pin_span $name]} {
      return {}
    }
    lassign [dict get $pin_span $name] from to
    set low [expr {min($low, $from)}]
    set high [expr {max($high, $to)}]
  }
  return [list $low $high]
}

proc check_order {item groups} {
  set previous {}
  set problems {}
  set index 0
  foreach group $groups {
    set range [group_range $group]
    if {$range eq {}} {
      lappend problems "group $index has a pin off the edge or missing"
    } elseif {$previous ne {} && [lindex $range 0] <= [lindex $previous 1]} {
      lappend problems [format "group %d starts at %.2f um, before group %d ends at %.2f um" \
        $index [lindex $range 0] [expr {$index - 1}] [lindex $previous 1]]
    }
    set previous $range
    incr index
  }
  verdict $item [expr {[llength $problems] == 0}] \
    "[llength $groups] groups, [llength $problems] out of order or missing [lrange $problems 0 2]"
}

switch $level {
  palisade_vrf - palisade_vrf_b {
    check_side south {in_* rd_*}
    check_side east {cmd_* done_*}
    check_side west {clk aclk rst_n aresetn scan_*}
    check_side north {s_axi_*}

    # south slots, element-major
    set slots {}
    for {set slot 0} {$slot < 16} {incr slot} {
      lappend slots [concat [bus_bits in_data [expr {32 * $slot}] [expr {32 * $slot + 31}]] \
        "in_mask\[$slot\]" [bus_bits rd_data [expr {32 * $slot}] [expr {32 * $slot + 31}]]]
    }
    check_order pins/south_slots $slots

    # the control pins of both ports stand between slots 7 and 8
    set controls [concat in_valid in_ready [bus_bits in_reg 0 4] rd_valid rd_ready \
      [bus_bits rd_reg 0 4] [bus_bits rd_beat 0 3] rd_source rd_data_valid rd_data_source]
    set west_slots [group_range [lindex $slots 7]]
    set east_slots [group_range [lindex $slots 8]]
    set middle [group_range $controls]
    verdict pins/south_controls [expr {$middle ne {} && $west_slots ne {} && $east_slots ne {}
      && [lindex $middle 0] > [lindex $west_slots 1] && [lindex $middle 1] < [lindex $east_slots 0]}] \
      "control pins span $middle um, slot 7 $west_slots um, slot 8 $east_slots um"

    # west and east pins stay below the revision B cut
    set limit [expr {$side_pin_height * $die_height}]
    set high_pins {}
    dict for {name where} $pin_side {
      if {$where in {west east} && [lindex [dict get $pin_span $name] 1] >= $limit} {
        lappend high_pins $name
      }
    }
    verdict pins/below_cut [expr {[llength $high_pins] == 0}] \
      [format "%d west and east pins at or above %.2f um %s" [llength $high_pins] $limit [lrange $high_pins 0 4]]
  }
  vrf_bank_group {
    check_side south {*}
    set banks {}
    for {set bank 0} {$bank < 4} {incr bank} {
      lappend banks [concat "wr_valid\[$bank\]" "wr_half\[$bank\]" \
        [bus_bits wr_row [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
        [bus_bits wr_data [expr {32 * $bank}] [expr {32 * $bank + 31}]] \
        "credit_return\[$bank\]" "write_done\[$bank\]" \
        [bus_bits rd_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]]
    }
    check_order pins/bank_order $banks
  }
  vrf_compress {
    check_side south {beat_data* beat_mask* east_*}
    check_side north {bank_* credit_return*}

    set slots {}
    for {set slot 0} {$slot < 16} {incr slot} {
      lappend slots [concat [bus_bits beat_data [expr {32 * $slot}] [expr {32 * $slot + 31}]] "beat_mask\[$slot\]"]
    }
    check_order pins/south_slots $slots

    # the second copy of slots 0 to 7 enters on the east half
    set east_slots {}
    for {set slot 0} {$slot < 8} {incr slot} {
      lappend east_slots [concat [bus_bits east_data [expr {32 * $slot}] [expr {32 * $slot + 31}]] "east_mask\[$slot\]"]
    }
    check_order pins/east_slots $east_slots
    set east_range [group_range [concat {*}$east_slots]]
    verdict pins/east_half [expr {$east_range ne {} && [lindex $east_range 0] >= $die_width / 2}] \
      "east copy spans $east_range um on a die $die_width um wide"

    set banks {}
    for {set bank 0} {$bank < 16} {incr bank} {
      lappend banks [concat "bank_valid\[$bank\]" "bank_half\[$bank\]" \
        [bus_bits bank_row [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
        [bus_bits bank_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]]
    }
    check_order pins/north_banks $banks
  }
}

# utilisation
# Standard cells, taps and macros over the core area, as the specification counts it.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {100.0 * $cell_area / $core_area}]
if {$utilisation_target eq {}} {
  puts [format "NOTE utilisation: %.1f%% (the top has no target of its own)" $measured]
} else {
  verdict utilisation [expr {abs($measured - $utilisation_target) <= $utilisation_tolerance}] \
    [format "%.1f%% against %.0f%% within %.0f points" $measured $utilisation_target $utilisation_tolerance]
  verdict settings/utilisation [expr {abs(100.0 * $utilisation - $utilisation_target) < 0.05}] \
    "the flow sizes the core for $utilisation"
}

# keep-outs
# A macro is kept clear by its own halo, or by a placement blockage that reaches past it on every side.
if {[llength $macros] == 0} {
  puts "NOTE halos: the level holds no macro"
} else {
  set bare {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > 0} {
      continue
    }
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep xMin] < [$box xMin] && [$keep yMin] < [$box yMin] && [$keep xMax] > [$box xMax] && [$keep yMax] > [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend bare [$inst getName]
    }
  }
  verdict halos [expr {[llength $bare] == 0}] "[llength $macros] macros, [llength $bare] without a keep-out on every side [lrange $bare 0 3]"
}

# SRAM columns
# The west column is mirrored, so that both columns' pins face the central channel.
if {$level eq "vrf_bank_group"} {
  set facing {}
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set orient [$inst getOrient]
    if {$centre < $die_width / 2} {
      set ok [expr {$orient in {MY R180}}]
    } else {
      set ok [expr {$orient in {R0 MX}}]
    }
    if {!$ok} {
      lappend facing "[$inst getName] $orient"
    }
  }
  verdict macros/orientation [expr {$count == 4 && [llength $facing] == 0}] \
    "$count SRAMs, [llength $facing] with pins away from the channel [lrange $facing 0 3]"
}

# channels
# A channel's width is the side of the largest empty square that fits in it, clear of every
# partition and inside the core. At each sample point the square's half side is the nearest
# distance, in the maximum norm, to a partition or to the core's edge.
if {$level in {palisade_vrf palisade_vrf_b}} {
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1
  set step 0.25
  set widest 0.0
  set widest_at {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      set half [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set distance [expr {max($bx0 - $x, $x - $bx1, $by0 - $y, $y - $by1)}]
        if {$distance < $half} {
          set half $distance
        }
      }
      if {2 * $half > $widest} {
        set widest [expr {2 * $half}]
        set widest_at [list $x $y]
      }
    }
  }
  verdict channels [expr {[llength $boxes] > 0 && $widest <= $channel_limit}] \
    [format "widest channel %.1f um at %s, limit %.0f um, %d partitions" $widest $widest_at $channel_limit [llength $boxes]]
}

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {![info exists top_routing_layer]} {
  verdict settings/routing_layer 0 "the flow's settings give no top_routing_layer"
} else {
  verdict settings/routing_layer [expr {$top_routing_layer eq $top_layer}] "the flow routes up to $top_routing_layer, the target is $top_layer"
}
verdict settings/supply_pin_layer [expr {$supply_pin_layer eq $top_layer}] "supply pins on $supply_pin_layer"
set high_pins {}
dict for {name layers} $pin_layers {
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high_pins "$name ($layer)"
    }
  }
}
verdict layers/pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 3]"
set high_wires 0
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      dict set supply_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
verdict layers/supply [expr {$high_wires == 0}] "$high_wires supply shapes above $top_layer, layers [lsort [dict keys $supply_layers]]"

# scan chains
# Chains are traced in the netlist from each scan_in through SI and QN to its scan_out, through
# buffers and inverters, and each flop's clock is traced back to its port through the tree and
# any clock gate. At the top a chain may pass through a partition, from its scan_in[i] to its
# scan_out[i], which the partition's own check traces inside.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "logic [$inst getName]"
    }
  }
  return "too deep"
}

# the scan inputs and ports that a net reaches through repeaters
proc scan_sinks {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
        lappend found [list partition $inst $segment]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}
set chain_count 0
set chained [dict create]
set chained_segments [dict create]
set chain_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  set domains [dict create]
  set length 0
  set segments 0
  set net [$bterm getNet]
  set end ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $index reaches [llength $sinks] scan inputs after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind target segment
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "partition"} {
      set name "[$target getName]/scan_in\[$segment\]"
      if {[dict exists $chained_segments $name]} {
        lappend chain_faults "chain $index meets $name twice"
        break
      }
      dict set chained_segments $name $index
      dict set domains [clock_port [$target findITerm clk]] 1
      incr segments
      set net [[$target findITerm "scan_out\[$segment\]"] getNet]
      continue
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      lappend chain_faults "chain $index meets $name twice"
      break
    }
    dict set chained $name $index
    dict set domains [dict get $scan_flops $name] 1
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end"
  }
  if {$end eq ""} {
    continue
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index has $length flops in clocks [dict keys $domains]"
  } else {
    puts "NOTE chain $index: $length flops and $segments partition chains on [dict keys $domains]"
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
verdict chains [expr {$chain_count > 0 && $unchained == 0 && [llength $chain_faults] == 0}] \
  "$chain_count chains over [dict size $scan_flops] scan flops, $unchained on none, faults [lrange $chain_faults 0 3]"

# pending rows with nothing failing under them
dict for {item reason} $pending {
  if {$item ni $opened} {
    incr failed
    puts "FAIL pending/$item: the row floorplan/$level/$item has nothing failing under it"
  }
}

puts "floorplan check $level: $passed passed, $open open, $failed failed"
if {$failed > 0} {
  exit 1
}
