source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# outline
# Area counts every flop as its scan twin and the macros at their LEF size. The width is the level's
# and the height follows from the utilisation, unless the level fixes both.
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
set row_height 0.27
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]
if {[llength $partition_blackboxes] > 0} {
  set bank_group_height [expr {[[[ord::get_db] findMaster vrf_bank_group] getHeight] / double($units)}]
  set compress_height [expr {[[[ord::get_db] findMaster vrf_compress] getHeight] / double($units)}]
  set die_height [expr {$south_channel + $compress_height + $middle_channel + $bank_group_height + $north_reserve}]
  set die_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height + 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
} elseif {[info exists die_height]} {
  set core_height [expr {$die_height - 2 * $core_margin}]
} else {
  set core_height [expr {($cell_area + $macro_area) / $utilisation / $core_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# pins along one edge
# Pins are spread evenly over the span from x0 to x1 (or y0 to y1 on the east and west edges),
# each on a track of the edge's layer.
proc place_pins_along {edge span pins} {
  global die_width die_height
  lassign $span low high
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  if {$edge in {south north}} {
    set layer M5
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.3}
  } else {
    set layer M4
    set pitch 0.048
    set offset 0.012
    set size {0.3 0.024}
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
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

# macros and pins
source $::env(FLOW_DIR)/plan/$level.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $level_dir/2_floorplan.odb
