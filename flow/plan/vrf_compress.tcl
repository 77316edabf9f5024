# pins
# Slot s enters the south edge in the sixteenth of the edge above it, slot 0 at the west end.
# The copy of slots 0 to 7 that feeds the east half (east_data, east_mask) enters beside slots 8
# to 15, in slot order. Bank b leaves the north edge in the sixteenth below it, with its credit
# return. Beat control stands between slots 7 and 8, and clock, reset, scan enable, retire and
# replay between banks 7 and 8. Scan chains run from the west edge to the east edge.
set centre_span 4.0
set slot_span [expr {($die_width - $centre_span) / 16}]
proc slot_low {slot} {
  global slot_span centre_span
  expr {$slot * $slot_span + ($slot >= 8 ? $centre_span : 0)}
}

for {set slot 0} {$slot < 16} {incr slot} {
  set pins [concat "beat_mask\[$slot\]" [bus_bits beat_data [expr {32 * $slot}] [expr {32 * $slot + 31}]]]
  if {$slot >= 8} {
    set copy [expr {$slot - 8}]
    lappend pins "east_mask\[$copy\]" {*}[bus_bits east_data [expr {32 * $copy}] [expr {32 * $copy + 31}]]
  }
  set low [slot_low $slot]
  place_pins_along south [list $low [expr {$low + $slot_span}]] $pins
}
set centre_low [expr {$die_width / 2 - $centre_span / 2}]
set centre_high [expr {$die_width / 2 + $centre_span / 2}]
place_pins_along south [list $centre_low $centre_high] \
  [concat beat_valid beat_ready beat_first beat_last [bus_bits beat_reg 0 4]]

for {set bank 0} {$bank < 16} {incr bank} {
  set pins [concat "bank_valid\[$bank\]" "bank_half\[$bank\]" \
    [bus_bits bank_row [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
    [bus_bits bank_data [expr {32 * $bank}] [expr {32 * $bank + 31}]] \
    "credit_return\[$bank\]"]
  set low [slot_low $bank]
  place_pins_along north [list $low [expr {$low + $slot_span}]] $pins
}
place_pins_along north [list $centre_low $centre_high] \
  [concat clk rst_n scan_en retire_valid replay [bus_bits retire_count 0 8]]

set edge_low 1.0
set edge_high [expr {$die_height - 1.0}]
place_pins_along west [list $edge_low $edge_high] [bus_bits scan_in 0 2]
place_pins_along east [list $edge_low $edge_high] [bus_bits scan_out 0 2]

# grant logic
# The credit counters and the grant, whose loop must close in one cycle, are kept to a region
# at the centre, where the credit returns and the lanes' ranks meet.
set units [$block getDbUnitsPerMicron]
set grant_region [odb::dbRegion_create $block grant]
set grant_low [expr {int(($die_width - $grant_width) / 2 * $units)}]
set grant_high [expr {int(($die_width + $grant_width) / 2 * $units)}]
odb::dbBox_create $grant_region $grant_low [expr {int($core_margin * $units)}] \
  $grant_high [expr {int(($die_height - $core_margin) * $units)}]
set grant_cells 0
foreach inst [$block getInsts] {
  if {[string match u_grant.* [$inst getName]]} {
    $grant_region addInst $inst
    incr grant_cells
  }
}
puts "grant region: $grant_cells cells"
