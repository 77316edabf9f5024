source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# synthesised area
# Every flop counts as its scan twin and every macro at its LEF size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
  set master [[ord::get_db] findMaster $name]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# pins along one edge
# Pins are spread evenly over the span from low to high (in y on the east and west edges), each on
# a track of its layer, taking the given layers in turn.
proc place_pins_along {edge span pins {layers {}}} {
  global die_width die_height
  lassign $span low high
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  if {$layers eq {}} {
    set layers [expr {$edge in {south north} ? "M5" : "M4"}]
  }
  set tracks {M4 {0.048 0.012 0.024} M5 {0.048 0.012 0.024} M7 {0.064 0.016 0.032}}
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] pitch offset width
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    if {$edge in {south north}} {
      set size [list $width 0.3]
    } else {
      set size [list 0.3 $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# bits of a bus, lowest first
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set row_height 0.27
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]

# rows, macros, pins and taps for one core height
proc lay_out {core_height {north_margin {}}} {
  global block site die_width die_height core_margin platform_dir level tap_master macro_halo
  if {$north_margin eq {}} {
    set north_margin $core_margin
  }
  set die_height [expr {$core_margin + $core_height + $north_margin}]
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $north_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  uplevel #0 [list source $::env(FLOW_DIR)/plan/$level.tcl]
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc tap_area {} {
  global block tap_master units
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
  }
  return $area
}

# placement allowance
# Placement adds a buffer at every signal port, the taps and end caps of every row, and repair
# buffers on high-fanout nets. The port buffers are counted from the netlist and the taps from a
# trial layout. The repair buffers are taken as a fraction of the cell area (repair_allowance),
# measured on the level's last placement as its cells beyond the synthesised area, port buffers
# and taps.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer_area [expr {[$port_buffer getWidth] * [$port_buffer getHeight] / double($units * $units)}]
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND CLOCK} && [$port getName] ni {clk aclk}} {
    incr signal_ports
  }
}
set port_buffer_area [expr {$signal_ports * $port_buffer_area}]
set repair_area [expr {$repair_allowance * $cell_area}]
set placed_area [expr {$cell_area + $repair_area + $port_buffer_area + $macro_area}]

# outline
# At the top the die's height is the sum of its bands, with the north reserve sized so that revision
# B's cut of the die's height stays inside it. The core ends at the bank row's top, so the reserve
# has no rows and holds routing only. A partition's height follows from its utilisation, with the
# taps' area per um of height taken from a trial layout at the height without taps.
if {[llength $partition_blackboxes] > 0} {
  set bank_group_height [expr {[[[ord::get_db] findMaster vrf_bank_group] getHeight] / double($units)}]
  set compress_height [expr {[[[ord::get_db] findMaster vrf_compress] getHeight] / double($units)}]
  set below_reserve [expr {$south_channel + $compress_height + $middle_channel + $bank_group_height}]
  set core_height [expr {floor(($below_reserve - $core_margin) / $row_height) * $row_height}]
  set north_reserve [expr {$revision_b_cut / (1 - $revision_b_cut) * ($core_margin + $core_height) + $north_spare}]
  set north_reserve [expr {ceil($north_reserve / $row_height) * $row_height}]
  # Revision B gives up the north strip: its die is revision A's, cut from the north to
  # 1 - revision_b_cut of its height and down to the row grid, and its reserve is what remains.
  set height_a [expr {$core_margin + $core_height + $north_reserve}]
  set height_b [expr {floor((1 - $revision_b_cut) * $height_a / $row_height + 1e-9) * $row_height}]
  set reserve_b [expr {$height_b - $core_margin - $core_height}]
  if {$reserve_b < 0} {
    error [format "revision B's die of %.2f um ends below the core's top at %.2f um" $height_b \
      [expr {$core_margin + $core_height}]]
  }
  puts [format "die height: revision A %.2f um, revision B %.2f um (cut %.2f um, %.2f%%), north reserve %.2f and %.2f um" \
    $height_a $height_b [expr {$height_a - $height_b}] [expr {100.0 * ($height_a - $height_b) / $height_a}] \
    $north_reserve $reserve_b]
  if {[info exists revision] && $revision eq "B"} {
    set north_reserve $reserve_b
  }
  lay_out $core_height $north_reserve
} elseif {[info exists die_height]} {
  lay_out [expr {$die_height - 2 * $core_margin}]
} else {
  set trial_height [expr {ceil($placed_area / $utilisation / $core_width / $row_height) * $row_height}]
  lay_out $trial_height
  set tap_per_um [expr {[tap_area] / $trial_height}]
  set core_height [expr {$placed_area / ($utilisation * $core_width - $tap_per_um)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  lay_out $core_height
}
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($units)}]
set taps [tap_area]
puts [format "outline: cells %.1f um2 with scan twins, repair %.1f um2, %d port buffers %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cell_area $repair_area $signal_ports $port_buffer_area $taps $macro_area]
puts [format "outline: core %.3f x %.3f um, utilisation %.1f%% as synthesised, %.1f%% expected after placement" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_area + $taps) / ($core_width * $core_height)}]]

report_design_area
write_db $level_dir/2_floorplan.odb
