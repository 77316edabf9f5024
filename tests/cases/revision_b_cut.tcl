# revision B outline on a copy: the die loses the given share of its height at the north edge,
# and every north pin moves down with it, keeping its x and layer
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cut [expr {round([$die dy] * $::env(CUT_SHARE) / 10.0) * 10}]
set north [$die yMax]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {$north - $cut}]]

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] < $north || [$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set width [expr {double([$shape getDX]) / $units}]
  set height [expr {double([$shape getDY]) / $units}]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units - double($cut) / $units}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "die cut by [expr {double($cut) / $units}] um"
write_db $::env(CUT_DATABASE)
