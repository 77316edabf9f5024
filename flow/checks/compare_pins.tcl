# South, east and west pins keep their exact shapes and layers between the two revisions. North pins
# (AXI4-Lite) may move in y only, so they keep their layers and x spans.
lassign $argv listing_a listing_b

proc read_listing {listing} {
  set pins [dict create]
  set units ""
  set channel [open $listing]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^units (\d+)$} $line -> units]} continue
    if {[regexp {^edges } $line]} continue
    if {[catch {lassign $line kind name side layer x0 y0 x1 y1}] || $kind ne "pin" || ![string is integer -strict $y1]} {
      puts "FAIL $listing line $number is not a pin shape: $line"
      exit 1
    }
    dict lappend pins $name [list $side $layer $x0 $y0 $x1 $y1]
  }
  close $channel
  if {$units eq "" || [dict size $pins] == 0} {
    puts "FAIL $listing has no units or no pins"
    exit 1
  }
  return [list $units $pins]
}

lassign [read_listing $listing_a] units_a pins_a
lassign [read_listing $listing_b] units_b pins_b
if {$units_a != $units_b} {
  puts "FAIL the listings use $units_a and $units_b database units a micron"
  exit 1
}

proc side_of {shapes} {
  return [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
}

set kept 0
set slid 0
set problems {}
foreach name [lsort -dictionary [dict keys $pins_a]] {
  set shapes_a [lsort [dict get $pins_a $name]]
  if {![dict exists $pins_b $name]} {
    lappend problems "$name is missing in B"
    continue
  }
  set shapes_b [lsort [dict get $pins_b $name]]
  set side [side_of $shapes_a]
  if {[llength $side] != 1 || $side eq "none"} {
    lappend problems "$name stands on no single edge of A ($side)"
  } elseif {$side ne "north"} {
    if {$shapes_a eq $shapes_b} {
      incr kept
    } else {
      lappend problems "$name ($side) moved: A [lrange $shapes_a 0 1], B [lrange $shapes_b 0 1]"
    }
  } else {
    set along_a [lsort [lmap shape $shapes_a { lassign $shape side layer x0 y0 x1 y1; list $layer $x0 $x1 }]]
    set along_b [lsort [lmap shape $shapes_b { lassign $shape side layer x0 y0 x1 y1; list $layer $x0 $x1 }]]
    if {[side_of $shapes_b] ne "north"} {
      lappend problems "$name left the north edge: B [lrange $shapes_b 0 1]"
    } elseif {$along_a ne $along_b} {
      lappend problems "$name (north) moved along the edge or changed layer: A [lrange $shapes_a 0 1], B [lrange $shapes_b 0 1]"
    } else {
      incr slid
    }
  }
}
foreach name [dict keys $pins_b] {
  if {![dict exists $pins_a $name]} {
    lappend problems "$name is new in B"
  }
}

foreach problem [lrange $problems 0 9] {
  puts "  $problem"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "$verdict pins: $kept south, east and west pins unchanged, $slid north pins on their tracks, [llength $problems] differences"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
