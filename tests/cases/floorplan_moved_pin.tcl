# deliberate test fault: one south pin is moved to the west end of the edge
read_db $::env(DATABASE)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(FAULT_PIN)]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[$box getTechLayer] getName]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$box getDX]) / $units}]
set height [expr {double([$box getDY]) / $units}]
place_pin -pin_name [$bterm getName] -layer $layer -location [list $::env(FAULT_X) 0] \
  -pin_size [list $width $height] -force_to_die_boundary
write_db $::env(FAULT_DATABASE)
