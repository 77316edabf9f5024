set source $::env(PIN_SOURCE)
set listing $::env(PIN_LISTING)
source $::env(FLOW_DIR)/platform.tcl
set_thread_count 4

# signal pins of a database, a DEF or a LEF abstract
# Each shape is written as its pin, edge, layer and box in database units. An abstract's edges are
# those of its macro, a database's those of its die.
switch [file extension $source] {
  .odb {
    read_db $source
  }
  .def {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $sram_lef]] {
      read_lef $lef
    }
    foreach partition {vrf_bank_group vrf_compress} {
      if {[file exists $::env(BUILD_DIR)/$partition/$partition.lef]} {
        read_lef $::env(BUILD_DIR)/$partition/$partition.lef
      }
    }
    read_def $source
  }
  .lef {
    read_lef $tech_lef
    read_lef $source
  }
  default {
    puts "FAIL $source is neither a database, a DEF nor a LEF"
    exit 1
  }
}

set shapes {}
if {[file extension $source] eq ".lef"} {
  set library [lindex [[ord::get_db] getLibs] end]
  set masters {}
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend masters $master
    }
  }
  if {[llength $masters] != 1} {
    puts "FAIL $source holds [llength $masters] block macros, not one"
    exit 1
  }
  set master [lindex $masters 0]
  set units [$library getDbUnitsPerMicron]
  set edges [list 0 0 [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
} else {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

if {[llength $shapes] == 0} {
  puts "FAIL $source has no signal pin"
  exit 1
}
lassign $edges west south east north
set channel [open $listing w]
puts $channel "units $units"
puts $channel "edges $edges"
foreach shape $shapes {
  lassign $shape name layer x0 y0 x1 y1
  if {$x0 <= $west} {
    set side west
  } elseif {$x1 >= $east} {
    set side east
  } elseif {$y0 <= $south} {
    set side south
  } elseif {$y1 >= $north} {
    set side north
  } else {
    set side none
  }
  puts $channel [list pin $name $side $layer $x0 $y0 $x1 $y1]
}
close $channel
puts "$source: [llength $shapes] signal pin shapes written to $listing"
