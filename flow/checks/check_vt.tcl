set level $::env(LEVEL)
set source $::env(DATABASE)
set slvt_limit 25.0

# standard cells by threshold voltage
# Taps, fill and decap carry no logic and are left out, as are macros and partitions.
set cells 0
set slvt 0
if {[file extension $source] eq ".v"} {
  set channel [open $source]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s*(\w+_ASAP7_75t_(\w+))\s} $line -> master vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {$vt ni {L R SL SRAM}} {
      puts "FAIL vt/$level: $source line $number has a cell of unknown flavour: $master"
      exit 1
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  close $channel
} else {
  set_thread_count 4
  read_db $source
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
      puts "FAIL vt/$level: [$inst getName] is a $name, which is no ASAP7 standard cell"
      exit 1
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}

if {$cells == 0} {
  puts "FAIL vt/$level: no standard cell found in $source"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s vt/%s: %d SLVT of %d standard cells, %.2f%% (at most %.0f%%), from %s" \
  $verdict $level $slvt $cells $share $slvt_limit $source]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
