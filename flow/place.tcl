set stage_input $::env(LEVEL_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/load.tcl

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# output registers beside their pins
# Every partition output comes from a register that has only the partition's share of the cycle to
# its pin. Global placement can leave such a register near the logic that feeds it, which has most
# of the cycle to spare, so each one further than pin_register_reach from its pins is moved towards
# them to that distance where the level sets it, with the inverters and buffers between it and the
# pins. Legalisation follows.
if {[info exists pin_register_reach]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$pin_register_reach * $units}]
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set path {}
    set register ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        if {[$driver getGroup] eq "NULL"} {
          set register $driver
        }
        break
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend path $driver
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$register ne ""} {
      lappend register_pins($register) [$port getBBox]
      lappend register_path($register) {*}$path
    }
  }
  set moved 0
  foreach register [array names register_pins] {
    set pin_x 0.0
    set pin_y 0.0
    foreach box $register_pins($register) {
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $register_pins($register)]}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $register_pins($register)]}]
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      set share [expr {1.0 - $reach / $distance}]
      set x [expr {int($x + $share * ($pin_x - $x))}]
      set y [expr {int($y + $share * ($pin_y - $y))}]
      foreach inst [lsort -unique [concat $register $register_path($register)]] {
        $inst setLocation $x $y
      }
      incr moved
    }
  }
  puts "output registers moved towards their pins: $moved"
}

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# electrical repair
# Every port gets a buffer, so that the partition's abstract sees one cell at each port.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The functional constraints hold scan_en at 0, and repair leaves a constant net unbuffered, so
# the case is lifted while the scan enable tree is built.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# legal placement
# A cell that global placement leaves over a region it does not belong to can be more than the
# default 100 rows (27 um) from a legal site, such as beside the top's AXI4-Lite block, so the
# limits are raised to 500 um in x and 200 um in y.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {500 200}
optimize_mirroring
check_placement -verbose
global_connect

# reports
source $::env(FLOW_DIR)/report.tcl
report_stage 4_place

write_db $level_dir/4_place.odb
