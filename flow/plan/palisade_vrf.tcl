# partitions
# The compress partition sits above the south channel, centred, and the four bank groups stand
# in a row above the middle channel, bank group k above slots 4k to 4k+3. Origins are kept on
# the row grid and on a common multiple of the site and M5 pitches, so the partitions' rows,
# tracks and pins line up with the top's.
proc master_size {name} {
  global units
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}
proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}
lassign [master_size vrf_compress] compress_width compress_height
lassign [master_size vrf_bank_group] bank_group_width bank_group_height

set compress_x [on_grid [expr {($die_width - $compress_width) / 2}] 0.432]
set compress_y [on_grid $south_channel 0.27]
place_macro -macro_name u_compress -location [list $compress_x $compress_y] -orientation R0

set bank_row_width [expr {4 * $bank_group_width + 3 * $bank_group_channel}]
set bank_row_y [on_grid [expr {$compress_y + $compress_height + $middle_channel}] 0.27]
for {set group 0} {$group < 4} {incr group} {
  set x [expr {($die_width - $bank_row_width) / 2 + $group * ($bank_group_width + $bank_group_channel)}]
  place_macro -macro_name u_bank_group_$group -location [list [on_grid $x 0.432] $bank_row_y] -orientation R0
}
set bank_row_top [expr {$bank_row_y + $bank_group_height}]
puts [format "bands: south %.2f, compress %.2f, middle %.2f, bank row %.2f, north %.2f um" \
  $compress_y $compress_height [expr {$bank_row_y - $compress_y - $compress_height}] \
  $bank_group_height [expr {$die_height - $bank_row_top}]]

# north reserve
# The strip above the bank row is kept for routing, since revision B gives it up.
set units_per_micron $units
odb::dbBlockage_create $block 0 [expr {int($bank_row_top * $units)}] \
  [expr {int($die_width * $units)}] [expr {int($die_height * $units)}]

# AXI4-Lite block
# The AXI4-Lite registers stand at the north end of the channel between bank groups 1 and 2,
# under their pins.
set channel_low [expr {$die_width / 2 - $bank_group_channel / 2}]
set channel_high [expr {$die_width / 2 + $bank_group_channel / 2}]
set axi_region [odb::dbRegion_create $block axi]
odb::dbBox_create $axi_region [expr {int($channel_low * $units)}] \
  [expr {int(($bank_row_top - $axi_block_height) * $units)}] \
  [expr {int($channel_high * $units)}] [expr {int($bank_row_top * $units)}]
foreach inst [$block getInsts] {
  if {[regexp {^u_axi_(registers|reset_sync)\.} [$inst getName]]} {
    $axi_region addInst $inst
  }
}

# south pins
# Slot s takes a sixteenth of the edge, slot 0 at the west end, with its in_mask, in_data and
# rd_data bits together. The control pins of both ports stand between slots 7 and 8.
set centre_span 4.0
set slot_span [expr {($die_width - $centre_span) / 16}]
for {set slot 0} {$slot < 16} {incr slot} {
  set low [expr {$slot * $slot_span + ($slot >= 8 ? $centre_span : 0)}]
  set pins [concat "in_mask\[$slot\]" [bus_bits in_data [expr {32 * $slot}] [expr {32 * $slot + 31}]] \
    [bus_bits rd_data [expr {32 * $slot}] [expr {32 * $slot + 31}]]]
  place_pins_along south [list $low [expr {$low + $slot_span}]] $pins
}
place_pins_along south [list [expr {$die_width / 2 - $centre_span / 2}] [expr {$die_width / 2 + $centre_span / 2}]] \
  [concat in_valid in_ready [bus_bits in_reg 0 4] rd_valid rd_ready [bus_bits rd_reg 0 4] \
    [bus_bits rd_beat 0 3] rd_source rd_data_valid rd_data_source]

# west pins
# Clocks, resets and scan enable enter at the middle channel, which carries the clock to the
# partitions. The scan pins lie below them. Every west and east pin stays below 90% of the die
# height, so that revision B keeps it on its track.
set middle_y [expr {$compress_y + $compress_height + ($bank_row_y - $compress_y - $compress_height) / 2}]
place_pins_along west [list [expr {$middle_y - 2}] [expr {$middle_y + 2}]] {clk aclk rst_n aresetn scan_en}
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pins_along west [list 1.0 [expr {$middle_y - 3}]] $scan_pins

# east pins
# Command and done enter beside the compress band, where the east edge channel holds the
# command queue and the done port.
set east_pins {}
foreach port [$block getBTerms] {
  if {[regexp {^(cmd|done)_} [$port getName]]} {
    lappend east_pins [$port getName]
  }
}
place_pins_along east [list 1.0 [expr {$bank_row_y - 1}]] [lsort -dictionary $east_pins]

# north pins
set axi_pins {}
foreach port [$block getBTerms] {
  if {[string match s_axi_* [$port getName]]} {
    lappend axi_pins [$port getName]
  }
}
place_pins_along north [list [expr {$die_width / 2 - 30}] [expr {$die_width / 2 + 30}]] [lsort -dictionary $axi_pins]
