# clock buffers beside the supply straps
# Sign-off's static drop on revision B's VDD was 8.62 mV against 7.0 mV (1.23%, runs r39 and r40) at
# a BUFx8 of the register tree (22.8 uW) at the east end of the rail rows in the channel between the
# second and third bank groups. Those rows are 5.7 um long and meet one M5 strap of each supply,
# 1.6 um from their west end, so the buffer drew its current 3.5 um along the rows' M1 and M2 rails
# (1.27 and 0.83 ohm a square, 18 nm wide: about 28 ohm/um together), while in the channels that
# are wider than the strap pitch no cell stands more than half the pitch (2.7 um) from a strap.
# These procedures find the clock buffers and inverters whose centre stands further than a reach
# from the nearest vertical strap of either supply on a layer, among the straps that span its row,
# and move each to the nearest free run of sites within half that reach of the strap. The tree stage
# of the tops calls them on its legal placement (flow/top_cts.tcl).

# vertical straps of VDD and VSS on a layer: a dict from supply to {centre_x y_min y_max} lines
proc strap_lines {block layer} {
  set straps {}
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net eq "NULL"} {
      error "the database has no supply net $supply"
    }
    foreach swire [$supply_net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer
              || [$wire xMax] - [$wire xMin] > [$wire yMax] - [$wire yMin]} {
          continue
        }
        dict lappend straps $supply [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
    if {![dict exists $straps $supply]} {
      error "$supply has no vertical strap on $layer"
    }
  }
  return $straps
}

# the nearest strap of each supply that spans a cell's rows, as {distance strap_x} for the further of
# the two supplies (database units)
proc strap_offset {straps inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst {-1 0}
  dict for {supply lines} $straps {
    set best {}
    foreach line $lines {
      lassign $line line_x y0 y1
      if {$y0 <= [$box yMax] && $y1 >= [$box yMin]
            && ($best eq "" || abs($line_x - $x) < [lindex $best 0])} {
        set best [list [expr {abs($line_x - $x)}] $line_x]
      }
    }
    if {$best eq ""} {
      set best [list 1000000000 $x]
    }
    if {[lindex $best 0] > [lindex $worst 0]} {
      set worst $best
    }
  }
  return $worst
}

# buffers and inverters that drive a clock net and stand further than reach (database units) from a
# strap; cells marked dont_touch are left alone
proc clock_cells_far_from_straps {block straps reach} {
  set far {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver && [lindex [strap_offset $straps $inst] 0] > $reach} {
      lappend far $inst
    }
  }
  return $far
}

# Moves a cell to the nearest free run of sites within half the reach of its strap, in its own row or
# in rows up to 20 rows away, and returns 1, or returns 0 where there is none. The spot leaves no
# gap of a single site beside another cell or a row end, which the legaliser does not leave either,
# so it is legal as found and the legaliser need not run on it: on revision B's finish database
# the legaliser moved a buffer so placed 1.1 um back down to the full row at the channel's foot.
proc move_beside_strap {block straps inst reach} {
  lassign [strap_offset $straps $inst] distance line_x
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set spot {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set low [expr {max([$row_box xMin], $line_x - $reach / 2 - $width / 2)}]
    set high [expr {min([$row_box xMax] - $width, $line_x + $reach / 2 - $width / 2)}]
    if {$low > $high || abs([$row_box yMin] - $y) > 20 * ([$row_box yMax] - [$row_box yMin])} {
      continue
    }
    set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set taken {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]
            && [$other_box xMax] > $low && [$other_box xMin] < $high + $width} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    lappend taken [list [expr {[$row_box xMin] - $site_width}] [$row_box xMin]] \
      [list [$row_box xMax] [expr {[$row_box xMax] + $site_width}]]
    for {set left $low} {$left <= $high} {incr left $site_width} {
      set free 1
      foreach span $taken {
        lassign $span span_low span_high
        if {($span_low < $left + $width && $span_high > $left)
              || ($span_low > $left + $width && $span_low < $left + $width + 2 * $site_width)
              || ($span_high < $left && $span_high > $left - 2 * $site_width)} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs([$row_box yMin] - $y) + abs($left + $width / 2 - $x)}]
        if {$spot eq "" || $cost < [lindex $spot 0]} {
          set spot [list $cost $left [$row_box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$spot eq ""} {
    return 0
  }
  lassign $spot - left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  return 1
}
