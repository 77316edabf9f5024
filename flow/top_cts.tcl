set stage_input $::env(LEVEL_DIR)/5_grt.odb
set ::scan_enable_free 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# scan enable
# Both sign-off modes hold scan_en constant, so none of its own paths is ever timed. The flow leaves
# it free only so that the scan-in paths get hold repair, and cuts the paths that start at it.
set_false_path -from [get_ports scan_en]

# placement routed without overflow
set channel [open $level_dir/5_grt.metrics]
set grt_metrics [dict create {*}[read $channel]]
close $channel
if {[dict get $grt_metrics overflow_gcells] != 0} {
  error "the placement overflows at global route ([dict get $grt_metrics overflow_gcells] gcells)"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# partition insertion delays
# A partition's flops are clocked at its clk pin's arrival plus the mean insertion delay that its
# routed database measures at the slow corner. The routed timing view carries only the earliest and
# the latest arrival over all of the partition's clock pins, the SRAMs' among them, and not the
# mean. The clock report counts the partitions with the same figure.
set insertion {}
foreach partition $partition_blackboxes {
  set channel [open $::env(BUILD_DIR)/$partition/final.metrics]
  set metrics [dict create {*}[read $channel]]
  close $channel
  dict set insertion $partition [dict get $metrics clock_latency_clk_slow_ps]
  puts [format "%s insertion delay %.1f ps (slow)" $partition [dict get $insertion $partition]]

  # A view written before the partition's tree has no latency in its clock-to-output arcs and an
  # earliest clock tree path of 0, and its clk pin carries every flop's load. Balanced against it,
  # the top came out about 100 ps late and hold repair mended paths that the routed partition
  # does not have, so such a view stops the stage.
  set channel [open $::env(BUILD_DIR)/$partition/${partition}_slow.lib]
  set view [read $channel]
  close $channel
  set clock_pin [string first "pin(\"clk\")" $view]
  if {$clock_pin < 0} {
    set clock_pin [string first "pin(clk)" $view]
  }
  set tree {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"}]
    set found [regexp -start $clock_pin $pattern $view -> time]
    if {$clock_pin < 0 || !$found} {
      error "$partition's slow view gives no $kind clock tree path at its clk pin"
    }
    dict set tree $kind $time
  }
  if {[dict get $tree min] <= 0.0 || [dict get $insertion $partition] < [dict get $tree min] \
        || [dict get $insertion $partition] > [dict get $tree max]} {
    error [format "%s's slow view has clock tree paths of %.1f to %.1f ps, which do not contain its measured insertion delay of %.1f ps, so the view was not written from its routed database" \
      $partition [dict get $tree min] [dict get $tree max] [dict get $insertion $partition]]
  }
}

# partition clock pins off the tree
# The tree builder would put the partitions on a macro tree of their own, balanced at their clk pins
# and not at their flops, so the pins leave the net while the register trees are built.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_blackboxes} {
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}

# register trees of clk and aclk
set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# tree buffers beside their loads
# The tree builder places each level's buffers at the centres of an H-tree drawn over the die, most
# of which the partitions cover, and legalisation leaves them in the nearest channel. At the top the
# register tree's four second-level buffers stood at mid-height in the channel east of the third bank
# group, up to 90 um from every one of their loads in the south and middle channels, and their nets,
# with the repeaters that the tree builder put on them, made the flops of the south channel and of
# the east strip up to 100 ps later than the mean at global route (run r33). Each buffer whose loads
# are all buffers or clock gates moves to the median of its loads and of its own driver (between
# the two middle ones for an even count, so that a repeater stands halfway), which minimises the
# wire length of both of its nets, and then out of any partition to the edge nearest its loads
# (the nearest edge among equals); three passes let the moves settle, one level against the next.
# The leaf buffers, which the tree builder placed among their flops, stay.
# A median that falls on a partition first went to the partition's nearest edge. On revision B the
# median of a leaf buffer with one flop, halfway between the flop north of the compress partition
# and its driver south of it, fell on the partition's southern half, and the buffer went to the
# south edge, about 30 um of wire from its flop, whose clock pin then missed the clock slew limit at
# TT (115.9 ps against 60, run r36). Across a partition every edge point costs about the same total
# wire to the driver and the loads, so the edge is chosen by the wire to the loads alone: the
# buffer's output net carries the loads' pins, and its input is driven by a larger buffer of the
# level above.
proc centre_clock_buffers {halo_um passes {keep_channel 0} {leaves 0}} {
  global block units partition_blackboxes detour_height
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {int(($halo_um + 0.5) * $units)}]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set moved {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set distance 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set xs {}
      set ys {}
      set loads_ok 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        if {[$master isBlock] || (!$leaves && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]])} {
          set loads_ok 0
          break
        }
        if {[dummy_load $inst]} {
          continue
        }
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      if {!$loads_ok || $driver eq "" || ![llength $xs] \
            || ![regexp {^BUF} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL"} {
        continue
      }
      set source ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [iterm_centre $iterm]
        }
      }
      if {$source eq ""} {
        foreach bterm [$input getBTerms] {
          set box [$bterm getBBox]
          set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      set loads [lmap lx $xs ly $ys {list $lx $ly}]
      if {$source ne ""} {
        lappend xs [lindex $source 0]
        lappend ys [lindex $source 1]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set low [expr {([llength $xs] - 1) / 2}]
      set high [expr {[llength $xs] / 2}]
      set x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}]
      set y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]
      foreach box [concat $boxes $boxes] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set candidates {}
          foreach {cx cy} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            set to_loads 0
            foreach load $loads {
              incr to_loads [expr {abs($cx - [lindex $load 0]) + abs($cy - [lindex $load 1])}]
            }
            lappend candidates [list $to_loads [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
          }
          lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0] - - x y
        }
      }
      set x [expr {max([$core xMin], min([$core xMax], $x))}]
      set y [expr {max([$core yMin], min([$core yMax], $y))}]
      set master [$driver getMaster]
      lassign [iterm_centre [$driver findITerm A]] old_x old_y
      # After the detours, a buffer that would stand above the bank row stays in its own channel,
      # since a net between two channels above the row runs across the bank group between them. A
      # move down to the middle channel below the row is free: from there every channel is reached
      # along its own length. The rule first also kept each buffer that stood above the row in its
      # channel, and so left a leaf buffer of the command queue in the third bank channel, up to
      # 87 um from its 15 flops in the middle channel, whose clock pins then missed the clock slew
      # limit at TT by up to 16.4 ps in sign-off (run r34).
      if {$keep_channel && $y > $detour_height && [channel_of $old_x] != [channel_of $x]} {
        continue
      }
      set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      dict set moved [$driver getName] 1
    }
    puts [format "tree buffers beside their loads, pass %d: %d buffers, moved %.1f um in all" \
      $pass [dict size $moved] [expr {$distance / $units}]]
  }
}
centre_clock_buffers $macro_halo 3

# partition feed
# The five clk pins face the middle channel, level with the clk port, so they hang on a spine of
# buffers that runs east along the channel from the port. Each pin joins the net of the spine buffer
# just west of it.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set port_net [[$block findBTerm clk] getNet]
set register_roots [$port_net getITerms]
set spine_y [expr {$port_y + 1.0}]
set pin_x {}
set far_x 0.0
foreach pin $partition_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  dict set pin_x [[$pin getInst] getName] $x
  set far_x [expr {max($far_x, $x)}]
}
set spine_master [[ord::get_db] findMaster $partition_spine_buffer]
set spine_net $port_net
set spine {}
set stage 0
for {set x [expr {$port_x + 2.0}]} {$x < $far_x} {set x [expr {$x + $partition_spine_distance}]} {
  set buffer [odb::dbInst_create $block $spine_master clkbuf_partition_$stage]
  set net [odb::dbNet_create $block clk_partition_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $spine_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $units)}] [expr {int($spine_y * $units)}]
  $buffer setPlacementStatus PLACED
  lappend spine $x $net
  set spine_net $net
  incr stage
}
foreach pin $partition_pins {
  foreach {x net} $spine {
    if {$x <= [dict get $pin_x [[$pin getInst] getName]]} {
      set feed $net
    }
  }
  $pin connect $feed
}
global_connect

# chains by clock leaf
source $::env(FLOW_DIR)/top_scan_restitch.tcl

# detours round the bank groups
# The top has no horizontal layer over a bank group, so a net between two of the channels that
# separate the bank groups must run through the middle channel below them. The placer and the tree
# builder see only distance, and put some nets' cells at mid-height in two such channels, with
# every L and Z route between them across a bank group. Global route then failed to take them round
# through the middle channel, and left 570 tracks of overflow on M6 after 35 passes. Each such net
# gets a buffer at the foot of its driver's channel, and each other channel that it reaches gets a
# buffer at its own foot, fed from the first, so that every wire of the net runs along a channel.
# The buffers drive legs of about 90 um, so they are BUFx12f, and they are kept from timing repair,
# which would take them out again.
set group_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrf_bank_group"} {
    set box [$inst getBBox]
    lappend group_boxes [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set group_boxes [lsort -integer -index 0 $group_boxes]
set row_bottom [lindex $group_boxes 0 2]
set detour_y [expr {$row_bottom - int(3.0 * $units)}]
# Pins above the bank row's bottom edge can reach the middle channel only along their own channel,
# and global route does not search far enough outside a net's bounding box to find it: a net
# between two channels 6 um above the edge stayed across the bank group. A channel is numbered by
# the bank groups west of it.
set detour_height $row_bottom
proc channel_of {x} {
  global group_boxes
  set index 0
  foreach box $group_boxes {
    if {$x >= [lindex $box 1]} {
      incr index
    }
  }
  return $index
}
proc channel_centre {index} {
  global group_boxes block
  set west [expr {$index == 0 ? [[$block getDieArea] xMin] : [lindex $group_boxes [expr {$index - 1}] 1]}]
  set east [expr {$index == [llength $group_boxes] ? [[$block getDieArea] xMax] : [lindex $group_boxes $index 0]}]
  expr {($west + $east) / 2}
}
proc detour_buffer {master net x name} {
  global block detour_y detour_insts
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $detour_y
  $buffer setPlacementStatus PLACED
  lappend detour_insts $buffer
  return $out
}

# leaf buffers in another channel than their flops
# The tree builder can place a leaf buffer in one bank channel and all its flops in another, above
# the bank row, and the detours below move only buffers. On run r44 four leaves of the command
# queue's entry clocks stood in the east channel, about 90 um across a bank group from their flops
# in the middle channel, with clock-pin slews up to 319 ps at TT by the ECO round's estimate. The
# ECO round's move of them came after hold repair had counted those flops 150 ps late, and left hold
# misses of up to 88 ps. Such a buffer goes to the foot of its flops' channel, from where the
# centring below takes it up beside them, and the tree builder's dummy loads on its net go to the
# flops' median.
# The buffer's input net then still ran from its driver in the other channel down to the foot, along
# the middle channel and up again, about 210 um, and sign-off read that net's far pin at up to
# 429.2 ps against the data slew limit of 320 ps at SS (run r44; one-step upsizing of the driver in
# the ECO round gave 4 ps). So a clock buffer of the root's size on the foot, halfway between the two
# channels, takes the moved buffer's input: each of the two nets is then about half that length and
# runs along channels. The repeater is kept from the later centring, which would take it above the
# row across the bank group between the channels.
set leaf_moves 0
set leaf_repeaters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set dummies {}
  set channels {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[dummy_load $inst]} {
      lappend dummies $inst
      continue
    }
    lassign [iterm_centre $iterm] x y
    if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] \
        || $y <= $detour_height} {
      set channels {}
      break
    }
    dict set channels [channel_of $x] 1
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || [dict size $channels] != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]
      || [$driver isDoNotTouch]} {
    continue
  }
  set channel [lindex [dict keys $channels] 0]
  lassign [iterm_centre [$driver findITerm A]] driver_x driver_y
  if {$driver_y <= $detour_height || [channel_of $driver_x] == $channel} {
    continue
  }
  set master [$driver getMaster]
  $driver setLocation [expr {[channel_centre $channel] - [$master getWidth] / 2}] $detour_y
  $driver setPlacementStatus PLACED
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach dummy $dummies {
    set master [$dummy getMaster]
    $dummy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $dummy setPlacementStatus PLACED
  }
  puts "leaf [$net getName]: [$driver getName] to the foot of channel $channel, [llength $xs] flops"
  set input [[$driver findITerm A] getNet]
  set source ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {$source ne ""} {
    lassign [iterm_centre $source] source_x source_y
    set source_channel [channel_of $source_x]
    if {$source_y > $detour_height && $source_channel != $channel} {
      set master [[ord::get_db] findMaster $clock_root_buffer]
      set name clkbuf_leaf_feed_$leaf_moves
      set repeater [odb::dbInst_create $block $master $name]
      set feed [odb::dbNet_create $block clknet_leaf_feed_$leaf_moves]
      $feed setSigType CLOCK
      [$repeater findITerm A] connect $input
      [$repeater findITerm Y] connect $feed
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $feed
      set x [expr {([channel_centre $source_channel] + [channel_centre $channel]) / 2}]
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] $detour_y
      $repeater setPlacementStatus PLACED
      lappend leaf_repeaters $repeater
      puts [format "leaf %s: %s feeds it from channel %d at %.1f um on the foot" [$net getName] \
        $name $source_channel [expr {double($x) / $units}]]
    }
  }
  incr leaf_moves
}
puts "leaf buffers taken to their flops' channel: $leaf_moves, with [llength $leaf_repeaters] repeaters"

set detour_insts {}
set detours 0
set detour_buffers 0
set clock_moves 0
set clock_feeds 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set remote {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  # A driver low in the middle channel reaches every channel along it.
  if {$driver eq ""} {
    continue
  }
  lassign $driver driver_x driver_y
  if {$driver_y <= $detour_height} {
    continue
  }
  set home [channel_of $driver_x]
  foreach load $loads {
    lassign $load iterm x y
    set channel [channel_of $x]
    if {$y > $detour_height && $channel != $home} {
      dict lappend remote $channel $iterm
    }
  }
  if {[dict size $remote] == 0} {
    continue
  }
  # A net of the clock tree gets no buffers of its own, since in a trial with them the branches
  # behind them came up to 300 ps late and hold repair needed 6,798 buffers. The tree's own buffer
  # at the far end moves to the foot of its channel instead, and its branch runs up the channel.
  # Flops and clock gates in the far channel share one new tree buffer at its foot, which the
  # centring below takes up beside them. Left on the net, they kept it across the bank group: on
  # revision A of run r45 a command-queue leaf in the third bank channel reached three grant flops
  # in the second over 290 um of global route, they were clocked 250 ps late, and hold repair at
  # global route stopped with 970 misses.
  if {[$net getSigType] eq "CLOCK"} {
    dict for {channel iterms} $remote {
      set sinks {}
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          lappend sinks $iterm
          continue
        }
        $inst setLocation [expr {[channel_centre $channel] - [$master getWidth] / 2}] $detour_y
        $inst setPlacementStatus PLACED
        incr clock_moves
      }
      if {[llength $sinks]} {
        set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
        set name clkbuf_channel_$clock_feeds
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block clknet_channel_$clock_feeds]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $out
        }
        $buffer setLocation [expr {[channel_centre $channel] - [$master getWidth] / 2}] $detour_y
        $buffer setPlacementStatus PLACED
        puts "clock net [$net getName] reaches [llength $sinks] flops or clock gates in channel $channel through $name"
        incr clock_feeds
      }
    }
    incr detours
    continue
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set feed [detour_buffer $master $net [channel_centre $home] detour_$detour_buffers]
  incr detour_buffers
  dict for {channel iterms} $remote {
    set out [detour_buffer $master $feed [channel_centre $channel] detour_$detour_buffers]
    incr detour_buffers
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
  }
  incr detours
}
puts "nets taken round the bank groups: $detours, with $detour_buffers buffers, $clock_moves clock buffers moved and $clock_feeds clock buffers added"
# global_connect passes over cells that are already dont_touch, which left the detour buffers'
# supply pins on no net (run r27), so they are kept from timing repair only once they are connected.
global_connect
foreach buffer [concat $detour_insts $leaf_repeaters] {
  $buffer setDoNotTouch 1
}

# short leaves (flow/clock_leaves.tcl)
# After the detours, so that a tree buffer moved to the foot of its channel has its flops cut into
# runs up the channel. The top's flops stand in upright channels and along the south channel, so
# each net's runs follow its longer side.
if {[info exists clock_leaf_max_sinks]} {
  split_clock_leaves $clock_leaf_max_sinks $clock_leaf_max_span_um [lindex $clock_buffers 0] longer
  global_connect
}

# flops on branch nets
# Global route keeps a clock net to the clock layers only while it drives no flop: a net with one
# flop among its sinks counts as a leaf and takes the signal layers. The tree builder hung two flops
# of the command queue on a branch net that fed 12 leaf buffers along the south channel, which global
# route then took 117 um along M2, and the leaf buffers at its far end were reached 190 ps late at
# the fast corner, so that the route stage met scan-in hold misses of up to 144 ps there that the
# tree stage's estimate had not shown (run r29). Such flops get a buffer of their own at their
# centre, and the branch net drives buffers only.
proc isolate_branch_flops {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set flop_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [leaf_flop_pins $net] flops others
    if {![llength $flops] || !$others} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $flops {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $flops] - [$master getHeight] / 2}]
    set buffer [odb::dbInst_create $block $master clkbranch_$count]
    set out [odb::dbNet_create $block clkbranch_net_$count]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "branch net [$net getName]: [llength $flops] flops beside $others other sinks moved behind clkbranch_$count"
    incr count
    incr flop_count [llength $flops]
  }
  puts "branch nets with flops: $count, flops moved behind a buffer of their own: $flop_count"
}
isolate_branch_flops [lindex $clock_buffers 0]
global_connect

# The leaf splits left each old leaf buffer where its flops were, now driving the new buffers at
# the runs' centres: up to 40 um away along the channel and back, which made the event counters in
# the second bank channel the latest flops at global route, 62 ps after the mean (a trial on the
# placement of run r33). And a leaf buffer that the detours took to the foot of its channel drove
# its flops 90 um up the channel, on the signal layers that global route gives a leaf net, so that
# its 8 read-port flops' clock pins had slews of up to 231 ps at TT in sign-off (run r33). The
# buffers, the leaf buffers too, move beside their loads again, this time within their own
# channel, so as not to undo the detours.
centre_clock_buffers $macro_halo 2 1 1

# constraints with the tree
# Port delays now count from the register nearest the mean arrival, which the SDC picks from the
# arrivals at the time it is read, so the parasitics come first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_false_path -from [get_ports scan_en]

# arrival at the flops
# The partitions' flops are counted at their clk pin's arrival plus their insertion delay. The top's
# own mean leaves out the partitions' clk pins, which the timer lists among the registers.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc partition_flop_arrival {name} {
  global block insertion
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  expr {[dict get $found clk slow] * 1e12 + [dict get $insertion [[[$block findInst $name] getMaster] getName]]}
}
proc top_flop_arrival {clock} {
  global partition_blackboxes
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match ICG* $master] || $master in $partition_blackboxes} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock slow]} {
      lappend times [expr {[dict get $found $clock slow] * 1e12}]
    }
  }
  mean $times
}

# one delay buffer ahead of some pins of one net
proc delay_pins {iterms x y name} {
  global clock_delay_buffer
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -location [list $x $y] -buffer_name $name
  estimate_parasitics -placement
}

# early leaves
# After the moves above, the leaves of the tree's branch that stands in the third bank channel
# (x = 260 um) were still reached 60 to 70 ps before the mean at this stage, and 80 to 90 ps before
# it at global route, where the mean rises with the wires of the longer branches (a trial on the
# placement of run r33). A leaf net whose flops are clocked more than clock_leaf_early_ps before
# the mean of the clock's flops gets delay buffers ahead of its own buffer, one at a time, until it
# is within half of that.
proc net_flop_arrival {net clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [lindex [leaf_flop_pins $net] 0] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock slow]} {
      lappend times [expr {[dict get $found $clock slow] * 1e12}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  mean $times
}
proc delay_early_leaves {clock early_ps} {
  global block units
  set target [top_flop_arrival $clock]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [lindex [leaf_flop_pins $net] 0]]} {
      continue
    }
    set arrival [net_flop_arrival $net $clock]
    if {$arrival ne "" && $arrival < $target - $early_ps} {
      lappend leaves [list $net $arrival]
    }
  }
  set count 0
  foreach leaf $leaves {
    lassign $leaf net arrival
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts [format "early leaf %s at %.1f ps has no buffer of its own, left as it is" [$net getName] $arrival]
      continue
    }
    set pin [$driver findITerm A]
    lassign [iterm_centre $pin] x y
    set first $arrival
    set added 0
    while {$added < 4 && $arrival < $target - $early_ps / 2.0} {
      delay_pins [list $pin] [expr {double($x) / $units}] [expr {double($y) / $units}] clkbuf_early_$count
      set arrival [net_flop_arrival $net $clock]
      incr added
      incr count
    }
    puts [format "early leaf %s: %.1f ps to %.1f ps against a mean of %.1f ps, %d delay buffers" \
      [$net getName] $first $arrival $target $added]
  }
  puts "early leaves of $clock: [llength $leaves], delay buffers $count"
}
delay_early_leaves clk $clock_leaf_early_ps

# branch roots
# The clk port drives only two buffers beside it, and every partition pin hangs on the spine through
# a buffer of its own, so that a delay added to one branch leaves the others' timing as it was.
insert_buffer -buffer_cell $partition_spine_buffer -location [list [expr {$port_x + 2.0}] $spine_y] \
  -load_pins [lmap iterm $register_roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
  -buffer_name clkbuf_register_root
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  delay_pins [list $pin] [dict get $pin_x $name] $spine_y clkbuf_tap_$name
}

# clock branches
# Each branch is delayed at its root: the register trees ahead of their root buffers, and each
# partition at its clk pin.
proc branch_arrival {name} {
  if {$name in {clk aclk}} {
    return [top_flop_arrival $name]
  }
  partition_flop_arrival $name
}
set aclk_port [$block findBTerm aclk]
set box [$aclk_port getBBox]
set branches [dict create \
  clk [list $register_roots [expr {$port_x + 2.0}] $spine_y] \
  aclk [list [[$aclk_port getNet] getITerms] [expr {$port_x + 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + 1.0}]]]
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  dict set branches $name [list [list $pin] [dict get $pin_x $name] $spine_y]
}

# balance
# Every branch is delayed, one buffer at a time, until it is within tolerance of the branch that
# was latest before any delay. The target is held there, since a buffer of about 25 ps can carry a
# branch past it and would otherwise raise it for the rest. Another round follows while a branch
# is still early, because each buffer also changes the load on the net that it joins.
# A buffer that would leave its branch further from the target than it was, or more than the
# tolerance after it, is taken out again, and that branch gets no more: on the top's own registers
# one buffer adds about 41 ps, and on revision B's placement it took them from 16.0 ps before the
# target to 25.3 ps after it, and on run r45 from 21.0 ps before to 20.6 ps after, where the spread
# check below stopped the stage. Every other branch ends within the tolerance before the
# target, so a branch left before it keeps the spread within the check.
# The buffer is found as the driver of the branch's loads, since insert_buffer appends a number to
# the name that it is given.
proc undo_delay {iterms} {
  set inst ""
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "the delay buffer ahead of [[[lindex $iterms 0] getInst] getName] was not found"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  estimate_parasitics -placement
}
set arrivals [dict map {name branch} $branches {branch_arrival $name}]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set count 0
set closest {}
for {set round 0} {$round < 3} {incr round} {
  puts "round $round: [dict map {name arrival} $arrivals {format %.1f $arrival}]"
  set delayed 0
  dict for {name branch} $branches {
    lassign $branch iterms x y
    set arrival [dict get $arrivals $name]
    for {set added 0} {$added < 24 && $arrival < $target - $clock_insertion_tolerance_ps \
          && $name ni $closest} {incr added} {
      delay_pins $iterms $x $y clkbuf_delay_$count
      set delayed_arrival [branch_arrival $name]
      if {abs($delayed_arrival - $target) > abs($arrival - $target)
          || $delayed_arrival > $target + $clock_insertion_tolerance_ps} {
        undo_delay $iterms
        puts [format "branch %s: a delay buffer would take it from %.1f to %.1f ps against a target of %.1f ps, so it is taken out" \
          $name $arrival $delayed_arrival $target]
        lappend closest $name
        break
      }
      set arrival $delayed_arrival
      incr count
      incr delayed
    }
  }
  set arrivals [dict map {name branch} $branches {branch_arrival $name}]
  if {!$delayed} {
    break
  }
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "mean flop arrivals after %d delay buffers: %s" $count \
  [dict map {name arrival} $arrivals {format %.1f $arrival}]]
if {$spread > 2 * $clock_insertion_tolerance_ps} {
  error [format "the mean flop arrivals of the branches spread over %.1f ps at the slow corner" $spread]
}

# timing repair at both corners
# The platform bars the HB delay cells with every other *xp* cell. Hold repair may use them, because
# one of them replaces several buffers on each of the short scan-in paths. The delays above moved
# the registers' mean arrival, so the SDC picks its reference register again.
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# clock buffers beside the supply straps (flow/strap.tcl)
# A level's settings give clock_strap_reach_um and clock_strap_layer to move each clock buffer or
# inverter that stands further than that from a vertical strap of either supply to within half that
# reach of one. The moved cells are fixed (FIRM), so that the route stage's legalisation of its repair and
# hold buffers keeps them there. The step runs before routing, since the ECO round's detailed route,
# which moved them on the routed tops, rewrote wiring that it had not been given (run r40).
if {[info exists clock_strap_reach_um]} {
  source $::env(FLOW_DIR)/strap.tcl
  set straps [strap_lines $block $clock_strap_layer]
  set strap_reach [expr {round($clock_strap_reach_um * $units)}]
  set far [clock_cells_far_from_straps $block $straps $strap_reach]
  puts [format "clock buffers more than %.1f um from a %s strap: %d" $clock_strap_reach_um $clock_strap_layer [llength $far]]
  set strap_moves 0
  foreach inst $far {
    if {[move_beside_strap $block $straps $inst $strap_reach]} {
      $inst setPlacementStatus FIRM
      incr strap_moves
      set box [$inst getBBox]
      puts [format "clock buffer %s (%s) now at %.3f, %.3f um, %.2f um from a strap" [$inst getName] \
        [[$inst getMaster] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[lindex [strap_offset $straps $inst] 0] / double($units)}]]
    } else {
      puts "clock buffer [$inst getName]: no free sites within reach of a strap, so it stays"
    }
  }
  puts "clock buffers moved beside a strap: $strap_moves"
  check_placement -verbose
}
global_connect

# reports
estimate_parasitics -placement
report_stage 6_cts
report_clock_arrival 6_cts

# signal wires at or below the top routing layer
# Global route gives the layer above no capacity, but the detailed router still laid 54 nets on M8
# near the east edge (run r27), where sign-off allows none. A blockage over the die keeps it off.
set die [$block getDieArea]
set above_top [[ord::get_db_tech] findRoutingLayer [expr {[[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel] + 1}]]
odb::dbObstruction_create $block $above_top [$die xMin] [$die yMin] [$die xMax] [$die yMax]

write_db $level_dir/6_cts.odb
