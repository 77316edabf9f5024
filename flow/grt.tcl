set stage_input $::env(LEVEL_DIR)/4_place.odb
source $::env(FLOW_DIR)/load.tcl

# global route
# The router keeps a quarter of every layer's tracks in reserve for detailed routing.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set congestion_report $level_dir/5_grt_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# overflow
# Each marker in the congestion report is one overflowing global-route cell. The markers within
# 10 um of the vertical centre line count apart, since the crossbar's crossing is judged there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set centre [expr {[[$block getDieArea] dx] / 2.0 / $units}]
set overflow 0
set centre_overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    incr overflow
    set box [$marker getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    if {abs($x - $centre) < 10.0} {
      incr centre_overflow
    }
  }
}

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_stage 5_grt
set channel [open $level_dir/5_grt.metrics a]
puts $channel "overflow_gcells $overflow"
puts $channel "centre_overflow_gcells $centre_overflow"
close $channel
set channel [open $level_dir/5_grt.rpt a]
puts $channel "overflowing gcells: $overflow, of which within 10 um of the centre line: $centre_overflow"
close $channel

write_db $level_dir/5_grt.odb
