set stage_input $::env(LEVEL_DIR)/8_finish.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
# settings that only this round reads, so that a change to them repeats the round and not the route
if {[file exists $::env(FLOW_DIR)/config/${level}_eco.tcl]} {
  source $::env(FLOW_DIR)/config/${level}_eco.tcl
}
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# scan enable, cut as in the earlier stages
set_false_path -from [get_ports scan_en]
set eco_dir $level_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock buffers free to change
# The tree stage keeps its leaf repeaters from its own later moves with dont_touch, and the database
# refuses any change of master on such a cell (ODB-0368), which stopped revision A's port-skew swaps
# in run r45. The round moves, sizes and swaps clock buffers itself, so the flag comes off them.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[$inst isDoNotTouch] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 0
  }
}

# parasitics of the routed database
# The finish stage's extraction gives the same worst hold slack as sign-off's own (-6.0 ps at the
# fast corner on the bank group, run r21), so a round needs no sign-off run ahead of it.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/8_finish.spef
}
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks from the
# arrivals at the time it is read, and load.tcl reads it before any parasitics. On the top's routed
# database of run r33, the register picked that way is clocked at 353.8 ps at the fast corner with
# the routed parasitics, 55.7 ps after the mean of 298.1 ps, so the round read the inputs' worst
# hold slack as -3.9 ps; read again after the parasitics, the SDC picks a register at 292.7 ps and
# the same slack reads -60.9 ps, where sign-off read -54.9 ps. A level that sets
# port_budgets_after_parasitics reads the SDC again here. The partitions, whose sign-off runs
# passed with the round as it was, leave it unset.
if {[info exists port_budgets_after_parasitics] && $port_budgets_after_parasitics} {
  read_sdc $::env(SDC_FILE)
  set_false_path -from [get_ports scan_en]
}

# An ECO round records every cell's master and place, makes its edits, legalises only the new and
# resized cells, and routes again only the nets that the edits touch.
proc placement_snapshot {} {
  global block
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Cells that kept their size and place stay where they are, and only new, resized and moved cells
# are legalised.
proc legalise_changed {before} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Nets whose pins changed or moved, and the nets given in extra_nets, lose their wires and are
# routed again, and so is every net that passes over a changed cell on M1 or M2: a new or moved cell
# can land under such wiring, which the detailed router cannot move without its guide. The round's
# router markers are returned with its counts.
# signal nets of a cell's pins
proc access_retry_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc route_round {before extra_nets name} {
  global block eco_dir route_iterations route_congestion_flags
  set touched {}
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  set changed {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} {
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
  set keep_clock [expr {[info exists ::eco_keep_passing_clock_nets] && $::eco_keep_passing_clock_nets}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
      continue
    }
    # A level whose ECO settings set eco_keep_passing_clock_nets keeps the wires of clock nets that
    # only pass over a changed cell, and the detailed router mends any conflict with the new cell
    # along their guides. In revision A's hold round of run r45, which routed such nets again, the
    # register tree's root net went from 32.3 to 46.8 fF at the final extraction, 50 more clock nets
    # rose by 0.5 to 5.6 fF, and the capture clock of u_read_port.starvation_left[3]_reg arrived
    # 23.7 ps later at the fast corner than with the clock round's extraction, so that hold repaired
    # to +5.0 ps read -17.4 ps. With the wires kept (run r46, first pass) the root net still rose
    # to 45.0 fF: its resistance grew by 2% and its coupling capacitance doubled (17.4 to 33.9 fF),
    # since the round routes with the clock nets' double-spacing rule off and new wires take the
    # freed tracks beside it. A second hold round on the extraction (eco_hold_rounds) covers that.
    if {$keep_clock && [$net getSigType] eq "CLOCK"} {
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
  set rerouted 0
  dict for {net_name net} $touched {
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
  puts "$name round: cells added $added, cells changed [llength $changed], nets passing over changed cells $passing, nets rerouted $rerouted"
  # The incremental route gets the route stage's capped passes. Without a cap it takes the router's
  # default of 50, each a maze route of the whole design while overflow stays.
  global_route -end_incremental {*}$route_congestion_flags -congestion_report_file $eco_dir/${name}_grt_congestion.rpt

  # Every net keeps its route guide. The detailed router reads the wires of the database and writes
  # every net back: a net without a guide came back without its wires (run r42, below), so the
  # guides of the untouched nets are no longer cleared. The router then routes the die again where
  # it finds violations: on run r42's revision A, a round for one marker ended its first pass with
  # 6,407 violations and its 64th with 3, kept 98.7% of the untouched nets' wire data, and left the
  # round's hold at -22.3 ps where the swaps had left it at -0.9 ps. A marker round at a top
  # therefore costs hold that the round does not give back.
  # The tree stage's non-default rule (double spacing) on the clock nets stalls the round's detailed
  # route at the tops: on revision B's routed database of run r38, all but one of the violations
  # that stayed were M1 and M2 spacing at the pins of the 200 nets that carry it, with the guides of
  # the untouched nets cleared or kept alike (611 after two passes), while a copy that took the rule
  # off those nets ended its first pass with the one short that it was routing again. A level whose
  # ECO settings set eco_clear_clock_ndr routes the round with the rule off; the nets' wires, laid
  # with the rule, stay as they are, and the rule goes back on once the round is routed.
  set ndr_nets {}
  if {[info exists ::eco_clear_clock_ndr] && $::eco_clear_clock_ndr} {
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
      }
    }
    puts "$name round: non-default rule taken off [expr {[llength $ndr_nets] / 2}] nets for the detailed route"
  }
  # wiring kept by the round
  # The detailed router writes back every net of the database. Run r42's revision A, with a
  # partition input hold margin of 16 ps, left one route marker, and its markers round, routed with only the
  # round's nets carrying guides, came back with 90 um of wire on the whole die and extracted 11
  # resistor segments, and the round went on to write that database as the level's final one. The
  # wire data of every net that the round does not route again is counted before and after the
  # route, and the round stops if such a net has lost its wires or they keep under 95% of their data.
  set wires_before {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set wires_before [$net getName] [$wire length]
    }
  }
  # The detailed router can stop with DRT-1231, a pin without an access point, on a pin that the
  # round did not move: revision B's slew round of run r38's build stopped so in its third pass, on
  # the SE pin (M2) of a flop that no changed cell abuts. The wires of every net of the pin's cell
  # are then taken off, those nets are routed globally again with the round's nets, and the
  # detailed route starts over, up to eco_access_retries times (2 unless a
  # level's settings say otherwise); a stop for any other cause, or once the retries are spent,
  # ends the round with its error.
  set retries [expr {[info exists ::eco_access_retries] ? $::eco_access_retries : 2}]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco_dir/${name}_route_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$message ne "DRT-1231" || $attempt >= $retries
        || ![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "$name round: detailed route stopped ($message) after $attempt restarts"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$name round: DRT-1231 names $inst_name, which is not in the database"
    }
    global_route -start_incremental
    set freed [access_retry_nets $inst]
    foreach net $freed {
      dict set touched [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "$name round: DRT-1231 on $inst_name/$pin_name; [llength $freed] nets at that cell routed again, restart [expr {$attempt + 1}] of $retries"
    global_route -end_incremental {*}$route_congestion_flags -congestion_report_file $eco_dir/${name}_grt_congestion.rpt
  }
  foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
  }
  set unwired 0
  set data_after 0
  foreach net [$block getNets] {
    if {![dict exists $wires_before [$net getName]] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unwired
    } else {
      incr data_after [$wire length]
    }
  }
  set data_before 0
  set kept 0
  dict for {net_name data} $wires_before {
    if {![dict exists $touched $net_name]} {
      incr data_before $data
      incr kept
    }
  }
  puts "$name round: wire data of the nets that the round did not route again, $kept nets: $data_before before, $data_after after the detailed route"
  if {$unwired > 0 || $data_after < 0.95 * $data_before} {
    error "$name round: the detailed route took the wires off $unwired nets that it was not to route again and left $data_after of their $data_before wire data"
  }
  set markers 0
  if {[file exists $eco_dir/${name}_route_drc.rpt]} {
    set channel [open $eco_dir/${name}_route_drc.rpt]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  set antenna_nets [check_antennas -report_file $eco_dir/${name}_antenna.rpt]
  puts "$name round: router markers $markers, antenna violations $antenna_nets"
  list $markers $antenna_nets $added $rerouted
}

# A level that the route stage let go on with overflow keeps that allowance here.
if {[info exists route_allow_overflow] && $route_allow_overflow} {
  set route_congestion_flags {-allow_congestion -congestion_iterations 10}
} else {
  set route_congestion_flags {-congestion_iterations 30}
}

# extraction of the routed database, read for both corners
# The database is extracted as written, in a session of its own, since extract_parasitics takes the
# detailed router's patch wires off the database that it reads, and a round that extracted in this
# session and then wrote its database left thousands of min-area violations (runs r43 and r44).
proc extract_to {spef} {
  global platform_dir
  set database [file rootname $spef]_extract.odb
  write_db $database
  exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef EXTRACT_RULES=$platform_dir/rcx_patterns.rules \
    openroad -exit -no_init -no_splash $::env(FLOW_DIR)/extract.tcl >& [file rootname $spef]_extract.log
  file delete $database
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# router markers of the route stage, which stand while nothing is routed again
set channel [open $level_dir/7_grt.metrics]
set routed [dict create {*}[read $channel]]
close $channel
set markers [dict get $routed drc_markers]
set antenna_nets [dict get $routed antenna_nets]
set marker_report $level_dir/7_route_drc.rpt
set added 0
set rerouted 0

# Vt twins
# A cell's Vt twins have the same layout but for the Vt layers, so a swap keeps the routing as it is.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  return [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
}
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return ""
  }
  return [expr {$vt eq "R" ? "${base}L" : "${base}SL"}]
}
# drive strengths, for the steps that resize cells
proc drive_of {token} {
  expr {double([string map {p .} [string trimright $token f]])}
}
# the next larger drive of a cell, among the level's usable cells of the same function and Vt
proc drive_name {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_(?:R|L|SL))$} $name -> base size tail]} {
    return ""
  }
  list $base [drive_of $size] $tail
}
proc larger_drive {master} {
  global dont_use_cells
  set parsed [drive_name $master]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base now tail
  set best ""
  foreach cell [get_lib_cells -quiet */${base}x*$tail] {
    set name [get_name $cell]
    set other [drive_name $name]
    if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 2] ne $tail} {
      continue
    }
    set usable 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    set drive [lindex $other 1]
    if {$usable && $drive > $now && ($best eq "" || $drive < [lindex $best 0])} {
      set best [list $drive $name]
    }
  }
  lindex $best 1
}
# every ASAP7 library gives its pins a max_transition of 320 ps, at every corner
set max_slew_ps 320.0

# the cells that drive a path's data, from its endpoint back to the launching register
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    # Pins of kept hierarchy belong to no library cell and are passed over.
    if {[$pin is_driver] && [$pin instance] ne "NULL" && [[$pin instance] liberty_cell] ne "NULL"} {
      set inst [$pin instance]
      lappend drivers $inst
      if {[$inst find_pin CLK] ne "NULL"} {
        break
      }
    }
  }
  return $drivers
}

# Sign-off checks hold at the slow corner too, where the inputs' hold budget binds as well.
proc worst_hold {} {
  expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}
}


# clock pins' slew
# Sign-off limits the slew at the registers' clock pins at TT, and the round has the slow and fast
# corners. A pin's slew at TT is estimated from the slow corner's: the driver's own output slew
# scales by the libraries' ratio of SS to TT output slew, 1.52 for the tree's buffers (BUFx4 at
# 50 to 140 ps), while the part that the wire adds, taken as the root of the difference of their
# squares, is the same at both. On revision B's first whole run one flop's clock pin read 115.9 ps
# against 60 ps (run r36): the tree stage had left its leaf buffer, which fed that flop alone, in
# the south channel, across the compress partition from the flop in the middle channel. A leaf net
# with a pin over eco_clock_slew_ps at TT by the estimate gets its buffer moved beside its loads,
# where it stands more than eco_clock_move_um from their median, or else the next larger drive,
# and only the nets that the change touches are routed again. A level's ECO settings may turn the
# step off with eco_clock_leaves.
set clock_slew_ratio 1.52
set clock_slew_limit [expr {[info exists eco_clock_slew_ps] ? $eco_clock_slew_ps : 55.0}]
set clock_move_um [expr {[info exists eco_clock_move_um] ? $eco_clock_move_um : 10.0}]
proc clock_pin_tt_slew {pin driver_pin} {
  global clock_slew_ratio
  set at_pin [get_property $pin slew_max]
  set at_driver [get_property $driver_pin slew_max]
  set wire [expr {sqrt(max(0.0, $at_pin * $at_pin - $at_driver * $at_driver))}]
  expr {hypot($at_driver / $clock_slew_ratio, $wire)}
}
# leaf nets with a clock pin over the limit by the estimate: net name, driver, worst pin and estimate
proc slow_clock_leaves {} {
  global clock_slew_limit
  set leaves [dict create]
  global block
  foreach pin [sta::all_registers -clock_pins] {
    # Sign-off's clock figures leave out macro pins, and a macro's pin is no leaf of the tree's.
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if {$inst eq "NULL"} {
      error "the timer's register [get_full_name [$pin instance]] is not in the database"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver_pin ""
    foreach net_pin [get_pins -of_objects $net] {
      if {[$net_pin is_driver]} {
        set driver_pin $net_pin
      }
    }
    if {$driver_pin eq "" || [$driver_pin is_top_level_port]} {
      continue
    }
    set estimate [clock_pin_tt_slew $pin $driver_pin]
    if {$estimate <= $clock_slew_limit} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 2] < $estimate} {
      dict set leaves $name [list [$driver_pin instance] [get_full_name $pin] $estimate]
    }
  }
  return $leaves
}
set clock_leaves_fixed 0
set slow_leaves {}
if {![info exists eco_clock_leaves] || $eco_clock_leaves} {
  set slow_leaves [slow_clock_leaves]
}
puts [format "clock leaves with a pin over %.1f ps at TT by the estimate: %d" $clock_slew_limit [dict size $slow_leaves]]

# clock buffers with a slow input
# A leaf buffer that the tree stage takes to its flops' channel is fed round a bank group, and on
# revision B of run r44 such an input read 343 ps at SS in sign-off, whose limit is 320 ps. The net's
# driver gets the next larger drive, in the same round as the leaves.
# A slow input of the tree builder's dummy load, or of a buffer at least as strong as its net's
# driver, is mended by moving that cell beside the driver instead, so that the stronger cell drives
# the long wire: on run r45 a dummy load that stayed in the third bank channel when the tree stage
# took its leaf buffer to the second read 357.6 ps on revision B, and a BUFx24 that the route stage's
# design repair had put in the second channel read 418.0 ps on revision A behind a BUFx16f in the
# third.
proc drive_strength {master} {
  if {[regexp {x(\d+)} $master -> strength]} {
    return $strength
  }
  return 0
}
set clock_input_slew_limit [expr {[info exists eco_clock_input_slew_ps] ? $eco_clock_input_slew_ps : 290.0}]
set slow_inputs [dict create]
set far_loads [dict create]
if {![info exists eco_clock_leaves] || $eco_clock_leaves} {
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {$input eq "NULL" || !([regexp {^BUF} [[$inst getMaster] getName]] || [dummy_load $inst])} {
      continue
    }
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew <= $clock_input_slew_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[dummy_load $inst] || [drive_strength [[$inst getMaster] getName]] >= [drive_strength [[$driver getMaster] getName]]} {
          dict set far_loads [$inst getName] [list [$driver getName] $slew]
        } else {
          dict set slow_inputs [$driver getName] [list [$inst getName] $slew]
        }
      }
    }
  }
}
puts [format "clock buffer inputs over %.1f ps: %d nets, %d cells to move beside their driver" \
  $clock_input_slew_limit [dict size $slow_inputs] [dict size $far_loads]]

if {[dict size $slow_leaves] || [dict size $slow_inputs] || [dict size $far_loads]} {
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {int(1.5 * $units)}]
      lappend block_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set clock_before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  dict for {net_name leaf} $slow_leaves {
    lassign $leaf driver_instance pin_name estimate
    set driver_name [get_full_name $driver_instance]
    set driver [$block findInst [string map {[ \\[ ] \\]} $driver_name]]
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$driver eq "NULL" || $net eq "NULL"} {
      error "the clock leaf $net_name or its driver $driver_name is not in the database"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]} {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    # a median on a partition goes to the partition's nearest edge
    foreach box $block_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lassign [lindex [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0] - x y
      }
    }
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    lassign [iterm_centre [lindex [$driver getITerms] 0]] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($units)}]
    set master [[$driver getMaster] getName]
    if {$distance > $clock_move_um} {
      set width [[$driver getMaster] getWidth]
      set height [[$driver getMaster] getHeight]
      # a buffer that the tree stage fixed beside a strap is freed first, since the database refuses to
      # move a fixed cell
      $driver setPlacementStatus PLACED
      $driver setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      # the tree builder's dummy loads on the net go with it, or their wire stays behind
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dummy_load $load]} {
          $load setPlacementStatus PLACED
          $load setLocation [expr {$x - [[$load getMaster] getWidth] / 2}] [expr {$y - $height / 2}]
        }
      }
      puts [format "clock leaf %s: %s (%s) moved %.1f um beside its %d loads, worst pin %s at %.1f ps at TT by the estimate" \
        $net_name $driver_name $master $distance [llength $xs] $pin_name $estimate]
      incr clock_leaves_fixed
    } else {
      set larger [larger_drive $master]
      if {$larger eq "" || [get_lib_cells -quiet */$larger] eq ""} {
        puts [format "clock leaf %s: %s (%s) stands beside its loads and has no larger drive; %s stays at %.1f ps by the estimate" \
          $net_name $driver_name $master $pin_name $estimate]
        continue
      }
      replace_cell $driver_instance [lindex [get_lib_cells */$larger] 0]
      puts [format "clock leaf %s: %s from %s to %s, worst pin %s at %.1f ps at TT by the estimate" \
        $net_name $driver_name $master $larger $pin_name $estimate]
      incr clock_leaves_fixed
    }
  }
  dict for {load_name far} $far_loads {
    lassign $far driver_name slew
    set load [$block findInst $load_name]
    set driver [$block findInst $driver_name]
    lassign [$driver getLocation] x y
    $load setPlacementStatus PLACED
    $load setLocation $x [expr {$y + [[$driver getMaster] getHeight]}]
    puts [format "clock cell %s (%s) at %.1f ps: moved beside its driver %s" $load_name \
      [[$load getMaster] getName] $slew $driver_name]
    incr clock_leaves_fixed
  }
  dict for {driver_name slow} $slow_inputs {
    lassign $slow input_name slew
    set driver [$block findInst $driver_name]
    set master [[$driver getMaster] getName]
    set larger [larger_drive $master]
    if {$larger eq "" || [get_lib_cells -quiet */$larger] eq ""} {
      puts [format "clock buffer %s: its driver %s (%s) has no larger drive; %.1f ps stays" $input_name $driver_name $master $slew]
      continue
    }
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$larger] 0]
    puts [format "clock buffer %s at %.1f ps: its driver %s from %s to %s" $input_name $slew $driver_name $master $larger]
    incr clock_leaves_fixed
  }
  if {$clock_leaves_fixed} {
    legalise_changed $clock_before
    lassign [route_round $clock_before {} clock] markers antenna_nets clock_added clock_rerouted
    set marker_report $eco_dir/clock_route_drc.rpt
    incr rerouted $clock_rerouted
    extract_to $eco_dir/clock.spef
    puts [format "clock leaves with a pin over %.1f ps at TT by the estimate after the round: %d" $clock_slew_limit \
      [dict size [slow_clock_leaves]]]
  } else {
    global_route -end_incremental {*}$route_congestion_flags
  }
}
puts "clock leaves mended: $clock_leaves_fixed"

# clock buffers beside the supply straps
# The tops' tree stage moves clock buffers that stand far from a supply strap before routing
# (flow/top_cts.tcl, flow/strap.tcl). A step of this round that moved them on the routed tops of
# run r40 brought revision B's VDD drop from 1.23% to 0.86%, but its detailed route of their nets
# left over 2,000 corner-spacing and min-area markers across the die, and it was taken out.

# port skew by Vt
# Sign-off holds the clock arrival at each register on a port path within 5% of the period of the
# mean arrival at the level's registers, at every corner (62.5 ps at 800 MHz). The tops' trees of
# run r39 missed it at the slow corner: on revision A the lanes of the ingress and read port in the
# south channel were clocked up to 65.2 ps after the mean, behind the delay buffers that the tree
# stage had given them while they were early, and on revision B the same lanes up to 65 ps after it
# and single-flop leaves of the command queue's first entry 78.3 ps before it. A level's ECO
# settings turn the step on with eco_port_skew_margin_ps. Each port register beyond the limit less
# that margin, at the slow or the fast corner, has one buffer of its clock path swapped: the deepest
# whose registers below all stand on the same side of the mean, to its faster twin for a late one
# and its slower twin for an early one. The arrivals are measured again after each round, until no
# port register is beyond or no such buffer is left. Buffers above a partition's clk pin stay, since
# the partitions' flops are clocked through them, and so do the clock gates. A swap keeps the
# routing, and the faster twins count towards the level's SLVT share. The port registers are the
# ends of the paths from the inputs and the starts of the paths to the outputs, leaving out the
# clock ports and the ports that eco_port_skew_skip_ports lists, which carry no port budget. On the
# routed tops of run r39, this measure found the same worst register, figure and count of
# registers over the limit as sign-off (65.2 ps and 33 on revision A, 78.3 ps and 126 on B).
proc clock_driver_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach net_pin [get_pins -of_objects $net] {
    if {[$net_pin is_driver]} {
      return $net_pin
    }
  }
  # a net driven by a port
  return ""
}
# the cells of a clock pin's path, from the pin's driver up to the port
proc clock_path_cells {pin} {
  set cells {}
  set at $pin
  while {1} {
    set driver [clock_driver_pin $at]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set inst [$driver instance]
    lappend cells $inst
    set at [$inst find_pin A]
    if {$at eq "NULL"} {
      set at [$inst find_pin CLK]
    }
    if {$at eq "NULL"} {
      break
    }
  }
  return $cells
}
proc port_register_clock_pins {skip_ports} {
  set registers {}
  set skip $skip_ports
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {[get_full_name $port] ni $skip} {
      lappend outputs $port
    }
  }
  set ends {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [$path_end pin]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend ends [[[$path_end path] start_path] pin]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin ne "NULL"} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $registers
}
set port_skew_swaps 0
if {[info exists eco_port_skew_margin_ps]} {
  set skip_ports [expr {[info exists eco_port_skew_skip_ports] ? $eco_port_skew_skip_ports : {}}]
  set port_pins [port_register_clock_pins $skip_ports]
  set fixed {}
  foreach partition $partition_blackboxes {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == clk"] {
      foreach cell [clock_path_cells $pin] {
        dict set fixed [get_full_name $cell] 1
      }
    }
  }
  puts [format "port registers: %d; clock cells above a partition: %d" [llength $port_pins] [dict size $fixed]]
  # A swap moves the clock of every register below it, and so the hold of the paths into and out of
  # them: on revision B's routed top of run r40 the swaps took hold from -4.6 to -14.3 ps at a bare
  # scan wire into a command-queue entry that a slower first-entry buffer had made later. A swap that
  # takes the worst hold below where it stood before the step, or below zero, is taken back, and that
  # buffer is not chosen again.
  set skew_hold_floor [expr {min([worst_hold], 0.0)}]
  set skew_swaps_undone 0
  for {set round 0} {$round < 12} {incr round} {
    set chosen {}
    set report {}
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict size $means]} {
        continue
      }
      set limit [expr {0.05 * [$clock period] * 1e12 - $eco_port_skew_margin_ps}]
      set offset {}
      set below {}
      dict for {pin corners} $pins {
        dict for {corner time} $corners {
          dict set offset $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
        foreach cell [clock_path_cells $pin] {
          dict lappend below [get_full_name $cell] [dict get $offset $pin]
        }
      }
      set over 0
      set latest 0.0
      set earliest 0.0
      foreach pin $port_pins {
        if {![dict exists $offset $pin]} {
          continue
        }
        set offsets [dict values [dict get $offset $pin]]
        set late [tcl::mathfunc::max {*}$offsets]
        set early [tcl::mathfunc::min {*}$offsets]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
        if {$late > $limit} {
          set side late
        } elseif {$early < -$limit} {
          set side early
        } else {
          continue
        }
        incr over
        foreach cell [clock_path_cells $pin] {
          set cell_name [get_full_name $cell]
          set master [get_name [$cell liberty_cell]]
          if {[dict exists $fixed $cell_name] || ![regexp {^(BUF|INV|CKINV)} $master]} {
            continue
          }
          set all [concat {*}[lmap corners [dict get $below $cell_name] {dict values $corners}]]
          if {($side eq "late" && [tcl::mathfunc::min {*}$all] <= 0) \
                || ($side eq "early" && [tcl::mathfunc::max {*}$all] >= 0)} {
            continue
          }
          set twin [expr {$side eq "late" ? [faster_twin $master] : [slower_twin $master]}]
          if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
            continue
          }
          dict set chosen $cell_name [list $cell $twin]
          break
        }
      }
      lappend report [format "%s %d over %.1f ps, latest %+.1f, earliest %+.1f" $name $over $limit $latest $earliest]
    }
    puts "port skew round $round: [join $report {; }]; buffers to swap [dict size $chosen]"
    if {![dict size $chosen]} {
      break
    }
    dict for {cell_name change} $chosen {
      lassign $change cell twin
      set master [get_name [$cell liberty_cell]]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      if {[worst_hold] < $skew_hold_floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict set fixed $cell_name 1
        incr skew_swaps_undone
        continue
      }
      incr port_skew_swaps
    }
  }
  puts "port-skew swaps taken back for hold: $skew_swaps_undone"
  # the port budgets count from the register nearest the new mean
  read_sdc $::env(SDC_FILE)
  set_false_path -from [get_ports scan_en]
}
puts "clock buffers swapped for port skew: $port_skew_swaps"

# port registers on an earlier clock net
# A port register that the swaps leave late beyond the limit less the margin, at either corner,
# moves its clock pin up its own clock path, to the output net of the deepest buffer above its leaf
# whose output arrives within that bound at both corners and which stands within
# eco_port_skew_rehang_um of the register. Only buffers are passed, never an inverter, a clock gate
# or a cell above a partition, so the register keeps its clock's sense and its gate. The two nets
# are routed again in the hold round. On revision B of run r45, u_command_queue.g_entry[3].
# grants_q[61]_reg, the end of a scan chain and so a port register, was clocked behind its entry's
# clock gate in the third bank channel, a tree buffer 40 um up the second channel, a buffer at that
# channel's foot, a wire repeater and a leaf buffer 17 um west of it: the round's swaps took it from
# +93.9 to +69.9 ps and found no buffer left to swap, and sign-off read 89.1 ps against 62.5 ps,
# while the output of the buffer at the foot, 6 um from the register, arrived 55 ps before the
# register's clock pin at the slow corner. A level's ECO settings turn the step on with
# eco_port_skew_rehang_um.
set rehang_moves {}
set rehung_pins 0
if {[info exists eco_port_skew_margin_ps] && [info exists eco_port_skew_rehang_um]} {
  set moves {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      continue
    }
    set limit [expr {0.05 * [$clock period] * 1e12 - $eco_port_skew_margin_ps}]
    foreach pin $port_pins {
      if {![dict exists $pins $pin]} {
        continue
      }
      set late -1e30
      dict for {corner time} [dict get $pins $pin] {
        set late [expr {max($late, ($time - [dict get $means $corner]) * 1e12)}]
      }
      if {$late <= $limit} {
        continue
      }
      set register [sta::sta_to_db_inst [$pin instance]]
      lassign [iterm_centre [$register findITerm CLK]] reg_x reg_y
      set choice ""
      foreach cell [lrange [clock_path_cells $pin] 1 end] {
        set cell_name [get_full_name $cell]
        if {[dict exists $fixed $cell_name] || ![regexp {^BUF} [get_name [$cell liberty_cell]]]} {
          break
        }
        set output [$cell find_pin Y]
        set times [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1]
        if {![dict exists $times $name]} {
          break
        }
        set reach -1e30
        dict for {corner time} [dict get $means] {
          if {![dict exists $times $name $corner]} {
            set reach 1e30
            break
          }
          set reach [expr {max($reach, ([dict get $times $name $corner] - $time) * 1e12)}]
        }
        lassign [iterm_centre [[sta::sta_to_db_inst $cell] findITerm Y]] x y
        set distance [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($units)}]
        if {$reach <= $limit && $distance <= $eco_port_skew_rehang_um} {
          set choice [list $cell $reach $distance]
          break
        }
      }
      if {$choice eq ""} {
        puts [format "port register %s at %+.1f ps: no buffer of its clock path within %.1f ps and %.1f um" \
          [get_full_name $pin] $late $limit $eco_port_skew_rehang_um]
        continue
      }
      lassign $choice cell reach distance
      # The register captures earlier by as much as its clock moves, and its setup slack must keep the
      # round's margin: the move is measured at the slow corner, from the buffer's output to the pin.
      set shift [expr {([dict get $pins $pin slow] - [dict get [::clock_arrival::at_vertex \
        [lindex [[$cell find_pin Y] vertices] 0] rise 1] $name slow]) * 1e12}]
      set setup 1e30
      foreach data_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        foreach path_end [find_timing_paths -path_delay max -scene slow -to $data_pin -group_path_count 1 -endpoint_path_count 1] {
          set setup [expr {min($setup, [$path_end slack] * 1e12)}]
        }
      }
      if {$setup - $shift < $route_setup_margin_ps} {
        puts [format "port register %s at %+.1f ps: the output net of %s would leave setup at %.1f ps (%.1f ps now, clock %.1f ps earlier)" \
          [get_full_name $pin] $late [get_full_name $cell] [expr {$setup - $shift}] $setup $shift]
        continue
      }
      dict set moves [get_full_name $pin] [list $register $cell]
      puts [format "port register %s at %+.1f ps: clock pin to the output net of %s (%s), %+.1f ps, %.1f um away" \
        [get_full_name $pin] $late [get_full_name $cell] [get_name [$cell liberty_cell]] $reach $distance]
    }
  }
  set rehang_moves $moves
}
puts "port registers to take an earlier clock net: [dict size $rehang_moves]"
# The moves are made in the hold round once its incremental global route has started, so that the
# global router sees the two nets change and routes them again; the nets are returned.
proc apply_rehang {} {
  global rehang_moves rehung_pins
  set nets {}
  dict for {pin_name move} $rehang_moves {
    lassign $move register cell
    set clock_iterm [$register findITerm CLK]
    set old_net [$clock_iterm getNet]
    set new_net [[[sta::sta_to_db_inst $cell] findITerm Y] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $new_net
    dict set nets [$old_net getName] $old_net
    dict set nets [$new_net getName] $new_net
    incr rehung_pins
  }
  set rehang_moves {}
  if {$rehung_pins} {
    # the port budgets count from the register nearest the new mean
    read_sdc $::env(SDC_FILE)
    set_false_path -from [get_ports scan_en]
  }
  dict values $nets
}

# setup by Vt
# Every cell of a path that misses setup is swapped to its faster twin, from the endpoint back,
# while hold keeps its floor, and the paths are found again until none fails or nothing changes.
# The swaps count towards the level's SLVT share.
set hold_floor [expr {min([worst_hold], 0.0)}]
set faster 0
for {set round 0} {$round < 6} {incr round} {
  # The paths are read before any swap, since a swap invalidates the timer's paths.
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $route_setup_margin_ps] {
    lappend failing [path_drivers $path_end]
  }
  set changed 0
  foreach drivers $failing {
    foreach inst $drivers {
      set master [get_name [$inst liberty_cell]]
      set twin [faster_twin $master]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      if {[worst_hold] < $hold_floor} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr faster
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
puts "cells swapped to a faster Vt: $faster"

# hold by Vt
# A cell on a failing hold path is swapped to its slower Vt twin. One cell of each failing path is
# swapped in a round, from the endpoint back to the launching flop, while setup keeps its floor.
# Paths are taken at the fast corner within the hold margin, and at the slow corner within
# eco_slow_hold_margin_ps (none unless a level's ECO settings give one).
set slow_hold_margin [expr {[info exists eco_slow_hold_margin_ps] ? $eco_slow_hold_margin_ps : 0.0}]
set setup_floor [expr {min([sta::worst_slack -max -scene slow], $route_setup_margin_ps)}]
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set failing {}
  foreach {scene margin} [list fast $route_hold_margin_ps slow $slow_hold_margin] {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      lappend failing [path_drivers $path_end]
    }
  }
  set changed 0
  foreach drivers $failing {
    foreach inst $drivers {
      set master [get_name [$inst liberty_cell]]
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

# slew by Vt
# A pin over its slew limit has the driver of its net swapped to the faster twin, while hold and
# setup keep their floors. On the compress partition the misses left after the swaps above were
# the nets of scan flops (SDFHx1, LVT) that feed a placement buffer, a gate and the next flop's
# scan input, up to 367 ps against 320 ps at the slow corner (run r31), and the round places no
# new cells there. Pins are read from the timer's own report of slew violators.
proc slew_violation_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the slew report names $name, which the timer does not find as a pin"
    }
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[$net_pin is_driver] && [$net_pin instance] ne "NULL" && [[$net_pin instance] liberty_cell] ne "NULL"} {
        dict set drivers [get_name [$net_pin instance]] [$net_pin instance]
      }
    }
  }
  dict values $drivers
}
# Sign-off's extraction reads some slews a little higher than the round's: revision B's first
# whole run failed on two clock gates' enables at 326.0 and 322.1 ps against 320 ps at the slow
# corner (run r36), which the round had swapped to just under the limit. A level's ECO settings may
# therefore give eco_slew_margin_ps, which this step and the next keep below the library's limit
# (320 ps at every corner); the timing step below counts against the limit itself.
set slew_margin [expr {[info exists eco_slew_margin_ps] ? $eco_slew_margin_ps : 0.0}]
set_max_transition [expr {$max_slew_ps - $slew_margin}] [current_design]
set slew_faster 0
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  set slew_hold_floor [expr {min([worst_hold], 0.0)}]
  set slew_setup_floor [expr {min([sta::worst_slack -max -scene slow], 0.0)}]
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach inst [slew_violation_drivers] {
      set master [get_name [$inst liberty_cell]]
      set twin [faster_twin $master]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      if {[worst_hold] < $slew_hold_floor || [sta::worst_slack -max -scene slow] < $slew_setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr slew_faster
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  puts [format "slew violations with %.1f ps of margin before the swaps for slew: %d, after: %d" $slew_margin \
    $slew_violations [sta::max_slew_violation_count]]
}
puts "cells swapped to a faster Vt for slew: $slew_faster"
incr faster $slew_faster

# slew by size
# Where pins stay over the limit less the margin after the swaps, the driver of each such net takes
# the next larger drive of the same cell and Vt, one size a round, while hold and setup keep their
# floors. Only resized cells are legalised, and only their nets and the nets over them are routed
# again; the step adds no cell, so it serves the levels that take no new cells (eco_new_cells) too.
# A level's ECO settings may turn it off with eco_resize_cells.
set resize_cells [expr {![info exists eco_resize_cells] || $eco_resize_cells}]
set resized 0
set near 0
if {$resize_cells} {
  set near [sta::max_slew_violation_count]
  puts [format "pins over the slew limit less %.1f ps after the swaps: %d" $slew_margin $near]
  if {$near > 0} {
    set resize_before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    set resize_hold_floor [expr {min([worst_hold], 0.0)}]
    set resize_setup_floor [expr {min([sta::worst_slack -max -scene slow], 0.0)}]
    for {set round 0} {$round < 3} {incr round} {
      set changed 0
      foreach inst [slew_violation_drivers] {
        set master [get_name [$inst liberty_cell]]
        set larger [larger_drive $master]
        if {$larger eq "" || [get_lib_cells -quiet */$larger] eq ""} {
          puts "slew by size: [get_name $inst] ($master) has no larger drive"
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        if {[worst_hold] < $resize_hold_floor || [sta::worst_slack -max -scene slow] < $resize_setup_floor} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          puts "slew by size: [get_name $inst] kept as $master, since $larger would break a floor"
          continue
        }
        puts "slew by size: [get_name $inst] from $master to $larger"
        incr resized
        incr changed
      }
      if {!$changed} {
        break
      }
    }
    puts [format "pins over the slew limit less %.1f ps after resizing: %d" $slew_margin \
      [sta::max_slew_violation_count]]
  }
  if {$near > 0 && $resized > 0} {
    legalise_changed $resize_before
    lassign [route_round $resize_before {} slew] markers antenna_nets resize_added resize_rerouted
    set marker_report $eco_dir/slew_route_drc.rpt
    incr rerouted $resize_rerouted
    extract_to $eco_dir/slew.spef
  } elseif {$near > 0} {
    # nothing was resized: the incremental route opened above is closed again with nothing to do
    global_route -end_incremental {*}$route_congestion_flags
  }
}
set_max_transition $max_slew_ps [current_design]
puts "cells resized for slew: $resized"

# hold by clock Vt
# Where the data path's cells are already at the slowest Vt, a hold miss can still be mended on the
# clock side: the capture register's clock comes earlier when the buffer that drives its clock pin
# takes its faster twin, and the launch register's later when its buffer takes the slower one. On
# revision A's final database of run r41 the last miss (-3.4 ps at FF) was a scan shift from the
# command queue's first entry, clocked at 216 ps through its clock gate, into a register of the
# register tree clocked at 303 ps, over three hold buffers already at RVT; on revision B (-0.8 ps)
# an input path into an ingress lane clocked 30 ps after the port budgets' reference register, whose
# cells were all RVT. A level's ECO settings turn the step on with eco_hold_clock_swaps. For each
# endpoint that misses hold at either corner, or comes within eco_hold_clock_margin_ps of missing it, the leaf buffer of the capture register, and then that
# of the launch register, is swapped; a swap stays only if the endpoint's own hold improves, the
# worst hold does not fall, setup keeps its floor, and no port register ends further from the mean
# than the limit less eco_port_skew_margin_ps or, where one already stood further, than 0.5 ps beyond
# where it stood.
# Buffers above a partition's clk pin and the clock gates are left alone, as in the port-skew step.
proc endpoint_hold {pin} {
  set worst 1e30
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}
# the furthest offset of a port register from its clock's mean arrival, in ps
proc port_skew_reach {port_pins} {
  set reach 0.0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    foreach pin $port_pins {
      if {[dict exists $pins $pin]} {
        dict for {corner time} [dict get $pins $pin] {
          set reach [expr {max($reach, abs($time - [dict get $means $corner]) * 1e12)}]
        }
      }
    }
  }
  return $reach
}
set hold_clock_swaps 0
if {[info exists eco_hold_clock_swaps] && $eco_hold_clock_swaps} {
  set skip_ports [expr {[info exists eco_port_skew_skip_ports] ? $eco_port_skew_skip_ports : {}}]
  # Registers whose clock pins the port-skew step moves are measured once they have moved.
  set hold_port_pins {}
  foreach pin [port_register_clock_pins $skip_ports] {
    if {![dict exists $rehang_moves [get_full_name $pin]]} {
      lappend hold_port_pins $pin
    }
  }
  set skew_margin [expr {[info exists eco_port_skew_margin_ps] ? $eco_port_skew_margin_ps : 0.0}]
  set clk_period [[lindex [get_clocks clk] 0] period]
  # The furthest port register may move by 0.5 ps in all, since every swap shifts the mean a little.
  set skew_bound [expr {max(0.05 * $clk_period * 1e12 - $skew_margin, [port_skew_reach $hold_port_pins] + 0.5)}]
  set kept_cells {}
  foreach partition $partition_blackboxes {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == clk"] {
      foreach cell [clock_path_cells $pin] {
        dict set kept_cells [get_full_name $cell] 1
      }
    }
  }
  set clock_setup_floor [expr {min([sta::worst_slack -max -scene slow], $route_setup_margin_ps)}]
  # Sign-off picks the port budgets' reference register over three corners and the round over two,
  # so an input path that the round leaves just above zero may read just below it in sign-off
  # (-0.18 ps on revision A in run r41, where the round read it above zero); a level's settings may
  # therefore give the step a margin (eco_hold_clock_margin_ps).
  set hold_clock_margin [expr {[info exists eco_hold_clock_margin_ps] ? $eco_hold_clock_margin_ps : 0.0}]
  set tried {}
  for {set round 0} {$round < 6} {incr round} {
    set ends {}
    foreach scene {fast slow} {
      foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 200 -endpoint_path_count 1 \
          -slack_max $hold_clock_margin] {
        set end_pin [$path_end pin]
        set capture [[$end_pin instance] find_pin CLK]
        set start_pin [[[$path_end path] start_path] pin]
        set launch NULL
        if {![$start_pin is_top_level_port]} {
          set launch [[$start_pin instance] find_pin CLK]
        }
        dict set ends [get_full_name $end_pin] [list $end_pin $capture $launch]
      }
    }
    puts "hold by clock Vt, round $round: [dict size $ends] endpoints miss"
    set changed 0
    dict for {end_name end} $ends {
      lassign $end end_pin capture launch
      set candidates {}
      foreach {clock_pin side} [list $capture faster $launch slower] {
        if {$clock_pin eq "NULL"} {
          continue
        }
        set leaf [lindex [clock_path_cells $clock_pin] 0]
        if {$leaf eq ""} {
          continue
        }
        set cell_name [get_full_name $leaf]
        set master [get_name [$leaf liberty_cell]]
        if {[dict exists $kept_cells $cell_name] || [dict exists $tried $cell_name,$side]
              || ![regexp {^(BUF|INV|CKINV)} $master]} {
          continue
        }
        set twin [expr {$side eq "faster" ? [faster_twin $master] : [slower_twin $master]}]
        if {$twin ne "" && [get_lib_cells -quiet */$twin] ne ""} {
          lappend candidates [list $leaf $cell_name $master $twin $side]
        }
      }
      foreach candidate $candidates {
        lassign $candidate leaf cell_name master twin side
        dict set tried $cell_name,$side 1
        set end_before [endpoint_hold $end_pin]
        set worst_before [worst_hold]
        replace_cell $leaf [lindex [get_lib_cells */$twin] 0]
        set end_after [endpoint_hold $end_pin]
        set worst_after [worst_hold]
        set setup_after [sta::worst_slack -max -scene slow]
        set reach_after [port_skew_reach $hold_port_pins]
        if {$end_after > $end_before && $worst_after >= $worst_before && $setup_after >= $clock_setup_floor
              && $reach_after <= $skew_bound} {
          puts [format "hold by clock Vt: %s to %s for %s (%s), worst hold %.1f to %.1f ps" \
            $cell_name $twin $end_name $side $worst_before $worst_after]
          incr hold_clock_swaps
          set changed 1
          break
        }
        puts [format "hold by clock Vt: %s to %s for %s (%s) taken back: endpoint %.2f to %.2f ps, worst hold %.2f to %.2f ps, setup %.1f ps, port registers within %.1f ps of the mean against %.1f ps" \
          $cell_name $twin $end_name $side [expr {$end_before * 1e12}] [expr {$end_after * 1e12}] $worst_before $worst_after $setup_after \
          $reach_after $skew_bound]
        replace_cell $leaf [lindex [get_lib_cells */$master] 0]
      }
      if {![llength $candidates]} {
        puts "hold by clock Vt: no leaf buffer left to try for $end_name"
      }
    }
    if {!$changed} {
      break
    }
    # The swaps move the mean clock arrival, and with it the register from which the port budgets
    # count, so the SDC is read again before the misses are found anew: on revision A's round of
    # run r41, read only before the step, an input path that the round left at +0.1 ps read -0.2 ps
    # in sign-off.
    read_sdc $::env(SDC_FILE)
    set_false_path -from [get_ports scan_en]
  }
}
puts "clock buffers swapped for hold: $hold_clock_swaps"

# timing
# New cells are placed and routed only while setup or hold still fails, or a pin's slew or load is
# over its limit.
set hold_wns [worst_hold]
set setup_wns [sta::worst_slack -max -scene slow]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "after the swaps: setup %.1f ps, hold %.1f ps, slew and load violations %d" \
  $setup_wns $hold_wns $electrical]
# The compress band is too dense for the detailed router to take new cells on its routed database.
# Two rounds there, one with 165 new clock buffers and one with 47 repair and hold buffers, stopped
# in detailed routing after about an hour, each with DRT-1231 on the same flop pin that no new cell
# touches (run r25), so the partition is repaired by swaps only and what they leave stays listed.
# A level's settings may say otherwise with eco_new_cells.
set place_new_cells [expr {$level ne "vrf_compress"}]
if {[info exists eco_new_cells]} {
  set place_new_cells $eco_new_cells
}
# A level whose settings give eco_new_cells as "hold" places hold buffers alone, up to
# eco_hold_buffer_percent of its cells (1% unless given), while hold fails after the swaps. On the
# tops of run r39 the swaps left hold at -4.0 and -4.6 ps, on input paths whose cells were already
# at the slowest Vt and on scan paths with no cell between two flops, and a round that routed a few
# hundred nets again there had stalled only on the clock nets' non-default rule, which the round
# now takes off (eco_clear_clock_ndr).
# Such a level may give eco_hold_rounds, the most hold rounds (1 unless given): a round after the
# first starts from the extraction of the one before, and runs only while hold fails there. The
# nets of the port-skew step's moved clock pins (eco_port_skew_rehang_um, above) are routed in the
# first round, or in a round of their own when hold passes.
set hold_only [expr {$place_new_cells eq "hold"}]
if {$hold_only} {
  set place_new_cells 0
  set hold_rounds [expr {[info exists eco_hold_rounds] ? $eco_hold_rounds : 1}]
  for {set hold_round 0} {$hold_round < $hold_rounds && ($hold_wns < 0 || [dict size $rehang_moves])} {incr hold_round} {
    set hold_percent [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 1}]
    # The SDC, read again at the top level below, sets a variable called name, so the round's own
    # name is kept apart.
    set round_name [expr {$hold_round ? "hold$hold_round" : "hold"}]
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    set round_nets [apply_rehang]
    if {$hold_wns < 0} {
      unset_dont_use [get_lib_cells $hold_cells]
      repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_percent
      set_dont_use [get_lib_cells $hold_cells]
      legalise_changed $before
    }
    lassign [route_round $before $round_nets $round_name] markers antenna_nets hold_added hold_rerouted
    set marker_report $eco_dir/${round_name}_route_drc.rpt
    incr added $hold_added
    incr rerouted $hold_rerouted
    if {$hold_round + 1 < $hold_rounds} {
      extract_to $eco_dir/$round_name.spef
      # the port budgets count from the register nearest the mean with the new parasitics
      read_sdc $::env(SDC_FILE)
      set_false_path -from [get_ports scan_en]
      set hold_wns [worst_hold]
      puts [format "hold round %d at its extraction: setup %.1f ps, hold %.1f ps" $hold_round \
        [sta::worst_slack -max -scene slow] $hold_wns]
    } else {
      puts "after the hold buffers: figures at the final extraction"
    }
  }
} elseif {[dict size $rehang_moves]} {
  error "the port-skew step's clock pin moves are routed only in a hold round (eco_new_cells hold)"
} elseif {!$place_new_cells && ($setup_wns < 0 || $hold_wns < 0 || $electrical > 0)} {
  puts "no new cells are placed on $level, so the misses after the swaps stand"
}
if {$place_new_cells && ($setup_wns < 0 || $hold_wns < 0 || $electrical > 0)} {
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $route_setup_margin_ps
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells $hold_cells]
  legalise_changed $before
  lassign [route_round $before {} timing] markers antenna_nets timing_added timing_rerouted
  set marker_report $eco_dir/timing_route_drc.rpt
  incr added $timing_added
  incr rerouted $timing_rerouted
}

# router markers that the route stage left
# The top's detailed route ends some runs with a few shorts where wires to the compress partition's
# east-edge pins meet the partition's M5 and M6 obstruction, which its later passes cleared in runs
# r33 and r34 (in r34 four stood from pass 6 to pass 27). Should any be left after the last pass,
# the nets that the last report names lose their wires and are routed again along their guides,
# alone, in a round like the timing round's, with no cell changed. A level's ECO settings may turn
# the round off (eco_marker_round), and its markers then stand in final.metrics.
set marker_round [expr {![info exists eco_marker_round] || $eco_marker_round}]
if {$markers > 0 && !$marker_round} {
  puts "the route stage's $markers router markers stand, since the marker round is off"
}
if {$markers > 0 && $marker_round} {
  set marker_nets {}
  set channel [open $marker_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange [split [string trim $line]] 1 end] {
        if {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] ne "NULL"} {
          dict set marker_nets $name $net
        }
      }
    }
  }
  close $channel
  puts "nets named by the route stage's markers: [join [dict keys $marker_nets] {, }]"
  if {![dict size $marker_nets]} {
    error "$marker_report gives $markers markers but names no net of the design"
  }
  remove_fillers
  set before [placement_snapshot]
  global_route -start_incremental
  lassign [route_round $before [dict values $marker_nets] markers] markers antenna_nets - marker_rerouted
  incr rerouted $marker_rerouted
}
puts "router markers: $markers, antenna violations: $antenna_nets"

# fill and outputs
filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

extract_to $level_dir/final.spef
report_stage final
report_clock_arrival final
set channel [open $level_dir/final.metrics a]
puts $channel "drc_markers $markers"
puts $channel "antenna_nets $antenna_nets"
puts $channel "eco_cells_swapped $swapped"
puts $channel "eco_cells_faster $faster"
puts $channel "eco_cells_added $added"
puts $channel "eco_cells_resized $resized"
puts $channel "eco_clock_leaves_mended $clock_leaves_fixed"
# Only a level whose round measures port skew records its swaps, so that the partitions' metrics,
# which the top's stages read, stay as they were.
if {[info exists eco_port_skew_margin_ps]} {
  puts $channel "eco_port_skew_swaps $port_skew_swaps"
}
if {[info exists eco_hold_clock_swaps] && $eco_hold_clock_swaps} {
  puts $channel "eco_hold_clock_swaps $hold_clock_swaps"
}
puts $channel "eco_nets_rerouted $rerouted"
close $channel
