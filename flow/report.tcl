# stage report
# Timing is reported at the slow corner for setup and the fast corner for hold, with the worst
# paths in full. The figures also go to <stage>.metrics for the run table.
proc report_stage {stage} {
  global level_dir
  set block [ord::get_db_block]
  set report $level_dir/$stage.rpt

  # cell counts
  set cells 0
  set flops 0
  set clock_gates 0
  set buffers 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr clock_gates
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      incr buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]

  # timing
  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns [sta::worst_slack -min -scene fast]

  set channel [open $level_dir/$stage.metrics w]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "flops %d" $flops]
  puts $channel [format "clock_gates %d" $clock_gates]
  puts $channel [format "buffers %d" $buffers]
  puts $channel [format "slvt_pct %.1f" $slvt_pct]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilisation_pct %.1f" $utilisation]
  puts $channel [format "setup_wns_ps %.1f" $setup_wns]
  puts $channel [format "setup_tns_ps %.1f" $setup_tns]
  puts $channel [format "hold_wns_ps %.1f" $hold_wns]
  close $channel

  set channel [open $report w]
  puts $channel "$stage of $::level"
  puts $channel [format "cells %d (flops %d, clock gates %d, buffers %d), SLVT %.1f%%" \
    $cells $flops $clock_gates $buffers $slvt_pct]
  puts $channel [format "cell area %.1f um2, macro area %.1f um2, utilisation %.1f%%" \
    $cell_area $macro_area $utilisation]
  puts $channel [format "worst setup slack %.1f ps, TNS %.1f ps (slow), worst hold slack %.1f ps (fast)" \
    $setup_wns $setup_tns $hold_wns]
  puts $channel ""
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  check_setup -verbose >> $report
}
