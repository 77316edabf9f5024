# SRAM columns
# Local banks 0 and 1 stand in the west column, mirrored so that their pins face east, and banks 2
# and 3 in the east column. Both columns' pins face the central channel, which holds the RMW logic
# and the hold buffers of the SRAM inputs. The lower bank of each column stands below the higher.
set sram_width 16.72
set sram_height 42.0
set channel_west [expr {$die_width / 2 - $sram_channel / 2}]
set channel_east [expr {$die_width / 2 + $sram_channel / 2}]
set top [expr {$die_height - $core_margin}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {u_bank_(\d)} [$inst getName] -> bank
  set upper [expr {$bank % 2}]
  set y [expr {$top - (2 - $upper) * $sram_height - (1 - $upper) * $sram_stack_gap}]
  set y [expr {floor($y / 0.048) * 0.048}]
  if {$bank < 2} {
    set x [expr {$channel_west - $sram_width}]
    set orientation MY
  } else {
    set x $channel_east
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# pins on the south edge
# Each bank has a quarter of the edge, west to east in bank order. The shared read, clock, reset and
# scan pins stand at the centre, between banks 1 and 2.
set shared_pins [concat clk rst_n scan_en [bus_bits scan_in 0 2] [bus_bits scan_out 0 2] \
  rd_issue rd_half [bus_bits rd_row 0 7]]
set shared_span 4.0
set west_end [expr {$die_width / 2 - $shared_span / 2}]
set east_start [expr {$die_width / 2 + $shared_span / 2}]
set bank_span [expr {$west_end / 2}]
for {set bank 0} {$bank < 4} {incr bank} {
  set pins [concat "wr_valid\[$bank\]" "wr_half\[$bank\]" \
    [bus_bits wr_row [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
    [bus_bits wr_data [expr {32 * $bank}] [expr {32 * $bank + 31}]] \
    "credit_return\[$bank\]" "write_done\[$bank\]" \
    [bus_bits rd_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]]
  if {$bank < 2} {
    set low [expr {$bank * $bank_span}]
  } else {
    set low [expr {$east_start + ($bank - 2) * $bank_span}]
  }
  place_pins_along south [list $low [expr {$low + $bank_span}]] $pins
}
place_pins_along south [list $west_end $east_start] $shared_pins
