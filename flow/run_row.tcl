# one row of runs/runs.csv from a stage's metrics
# usage: tclsh flow/run_row.tcl RUN LEVEL STAGE [BUILD]
lassign $argv run level stage build
if {$build eq ""} {
  set build build
}
set metrics {}
set channel [open $build/$level/$stage.metrics]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set metrics {*}$line
  }
}
close $channel

proc figure {metrics key} {
  if {[dict exists $metrics $key]} {
    return [dict get $metrics $key]
  }
  return ""
}

puts [join [list $run $level $stage \
  [figure $metrics setup_wns_ps] [figure $metrics setup_tns_ps] [figure $metrics hold_wns_ps] \
  [figure $metrics overflow_gcells] [figure $metrics drc_markers] \
  [figure $metrics cell_area_um2] [figure $metrics cells] [figure $metrics utilisation_pct] \
  [figure $metrics slvt_pct]] ,]
