# scan chains by location
# Each chain takes an equal share of the level's scan flops, all in one clock domain. SDFH has only
# QN, so every flop inverts the shifted data, and a chain of odd length inverts it end to end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc flop_location {inst} {
  global units
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# serpentine through bins along one axis
# Flops are binned along the axis in the given direction, and the bins are walked
# alternately up and down the other axis, so neighbours in a chain stand close together.
proc serpentine {flops axis direction bin} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    if {$axis eq "x"} {
      set along $x
      set across $y
    } else {
      set along $y
      set across $x
    }
    if {$direction eq "down"} {
      set along [expr {-$along}]
    }
    set index [expr {int(floor($along / $bin))}]
    if {$index % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $index $across $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# split into equal shares by one coordinate
proc equal_shares {flops axis count} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $flop]
  }
  set sorted {}
  foreach entry [lsort -index 0 -real $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set shares {}
  set total [llength $sorted]
  for {set share 0} {$share < $count} {incr share} {
    set first [expr {$share * $total / $count}]
    set last [expr {($share + 1) * $total / $count - 1}]
    lappend shares [lrange $sorted $first $last]
  }
  return $shares
}

# scan flops of the level
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# clock port of a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# chain order
# The level's setting picks the shape: "loop" chains start and end at the scan pins on the
# south edge and run north along one half of their share and back along the other, "east"
# chains run from the west edge to the east edge. At the top, chains 0 to 14 each hold one
# partition segment, as the RTL connects them, followed by a share of the top's own clk flops
# taken west to east in the order of the segments' partitions. Chain 15 holds the aclk domain.
set chains {}
switch $scan_chain_shape {
  top {
    set clk_flops {}
    set aclk_flops {}
    foreach flop $scan_flops {
      switch [clock_port $flop] {
        clk { lappend clk_flops $flop }
        aclk { lappend aclk_flops $flop }
        default { error "scan flop [$flop getName] has no clock port" }
      }
    }
    set segments {}
    for {set chain 0} {$chain < 15} {incr chain} {
      set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set segment_x 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          set segment_x [expr {([$box xMin] + [$box xMax]) / 2 + $chain}]
        }
      }
      lappend segments [list $segment_x $chain]
    }
    set shares [equal_shares $clk_flops x 15]
    set index 0
    foreach segment [lsort -index 0 -integer $segments] {
      dict set chain_flops [lindex $segment 1] [serpentine [lindex $shares $index] x up $scan_bin]
      incr index
    }
    for {set chain 0} {$chain < 15} {incr chain} {
      lappend chains [dict get $chain_flops $chain]
    }
    lappend chains [serpentine $aclk_flops x up $scan_bin]
  }
  loop {
    foreach share [equal_shares $scan_flops x $scan_chain_count] {
      lassign [equal_shares $share x 2] outward inward
      lappend chains [concat [serpentine $outward y up $scan_bin] [serpentine $inward y down $scan_bin]]
    }
  }
  east {
    foreach share [equal_shares $scan_flops y $scan_chain_count] {
      lappend chains [serpentine $share x up $scan_bin]
    }
  }
}

# synchronisers
# A synchroniser's second stage follows its first stage directly, so that no chain ends on a
# first stage and no first stage feeds a flop of another synchroniser. The two stages can fall in
# different shares, so every second stage is taken out of all chains before it is put back.
set second_stages {}
foreach flop $scan_flops {
  if {[string match *first_stage_reg [$flop getName]]} {
    regsub {first_stage_reg$} [$flop getName] sync_out_reg second_name
    lappend second_stages [$block findInst $second_name]
  }
}
set ordered_chains {}
foreach chain $chains {
  set ordered {}
  foreach flop $chain {
    if {$flop in $second_stages} {
      continue
    }
    lappend ordered $flop
    if {[string match *first_stage_reg [$flop getName]]} {
      regsub {first_stage_reg$} [$flop getName] sync_out_reg second_name
      lappend ordered [$block findInst $second_name]
    }
  }
  lappend ordered_chains $ordered
}

# tie-off removal
# The RTL ties scan_out low. Once a port leaves that net, its tie cell and buffers drive nothing and go.
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# connect
# scan_in (at the top, a partition's scan_out) feeds the first SI, each QN the next SI, and
# scan_out moves from its tie cell or partition onto the last flop's QN net.
set listing [open $level_dir/scan_chains.txt w]
set index 0
foreach chain $ordered_chains {
  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$scan_chain_shape eq "top" && $index < 15} {
    set previous_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    # The partition's segment keeps this net once the port moves to the chain's last flop. Under the
    # port's name, write_verilog would join it to the port itself and short the top's part of the chain.
    $previous_net rename "scan_partition_out_$index"
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    puts $listing "$index [$flop getName]"
  }
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set tied_net [$scan_output getNet]
  if {$tied_net ne $previous_net} {
    $scan_output disconnect
    $scan_output connect $previous_net
    remove_unloaded $tied_net
  }
  puts "scan chain $index: [llength $chain] flops"
  incr index
}
close $listing
