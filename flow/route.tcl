set stage_input $::env(LEVEL_DIR)/6_cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# scan enable
# Both sign-off modes hold scan_en constant, so none of its own paths is ever timed. The flow leaves
# it free only so that the scan-in paths get hold repair, and cuts the paths that start at it.
set_false_path -from [get_ports scan_en]

# global route
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set top_routing_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach {layer adjustment} $route_layer_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_routing_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# M7 over the partitions
# As after placement, the layer above the top's is included with no capacity, since the router
# would otherwise block M7 over every partition that obstructs M6.
if {[llength $partition_blackboxes] > 0} {
  set above_top [[ord::get_db_tech] findRoutingLayer [expr {$top_routing_level + 1}]]
  set_routing_layers -signal M2-[$above_top getName] -clock $clock_routing_layers
  set_global_routing_layer_adjustment [$above_top getName] 1.0
}
# A level may go on to detailed routing with the overflow that the tree and the hold buffers leave
# (route_allow_overflow), which the detailed router must then clear. The overflow is recorded.
set congestion_report $level_dir/7_grt_congestion.rpt
file delete -force $congestion_report
# A level's settings may give the passes of the first route (route_congestion_iterations) and of
# each incremental route (route_incremental_iterations). Unset, the first route takes 10 passes with
# overflow allowed and 30 without, and the incremental routes the router's own default of 50, which
# it also applies when no count is given. On the top, the incremental route after hold repair ran
# those 50 passes on one thread for more than 100 minutes without finishing (run r29).
set allow_congestion {}
set allowed [expr {[info exists route_allow_overflow] && $route_allow_overflow}]
if {$allowed} {
  set allow_congestion -allow_congestion
}
set first_iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : ($allowed ? 10 : 30)}]
set incremental_iterations [expr {[info exists route_incremental_iterations] ? $route_incremental_iterations : 50}]
global_route {*}$allow_congestion -congestion_iterations $first_iterations -congestion_report_file $congestion_report -verbose

# repair with global-route parasitics
estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks from the
# arrivals at the time it is read; the stage's first reading had no parasitics at all. A level that
# sets port_budgets_after_parasitics reads it again with these (see the ECO round).
if {[info exists port_budgets_after_parasitics] && $port_budgets_after_parasitics} {
  read_sdc $::env(SDC_FILE)
  set_false_path -from [get_ports scan_en]
}
# Global-route parasitics read long bus nets' slew low: the top's nets from its drivers to the
# compress partition's beat_data and east_data pins, 180 um along the partition's south edge, read
# 278 ps at global route and 435 ps in the finish stage's extraction on revision B, where hold
# repair had not split them (run r38). A level may therefore give a larger slew margin in percent
# (route_slew_margin_pct); the default is 10.
set slew_margin_pct [expr {[info exists route_slew_margin_pct] ? $route_slew_margin_pct : 10}]
# The partitions' timing views give their input pins no slew limit, so design repair at a top leaves
# the nets into them unchecked, while sign-off holds every pin to the libraries' 320 ps: on revision
# B's global-route database of run r38, where the stage's design repair had ended with no violation
# left, 97 pins read over 320 ps with the limit set on the whole design (up to 499 ps at a bank
# group's rd_row pin, at the end of a 265 um net), the worst of them at partition input pins. A level with
# partitions therefore sets that limit on the whole design here.
if {[llength $partition_blackboxes] > 0} {
  set_max_transition 320.0 [current_design]
}
repair_design -slew_margin $slew_margin_pct -cap_margin 10
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental {*}$allow_congestion -congestion_iterations $incremental_iterations \
  -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps
# Setup repair may take out a buffer that design repair put in, and leave its net over the slew
# limit: on revision B it took the one buffer off a 216 um net from an INVx3 to eleven clock gates'
# enables, which then read 455 ps at global route and 326 ps in sign-off at the slow corner, against
# 320 ps (runs r36, r37). A level may therefore repair the design again after setup repair
# (route_repair_design_after_setup); on revision B's global-route database this took that pin to
# 107 ps with six cells resized and two buffers added, and left setup slack where it was.
if {[info exists route_repair_design_after_setup] && $route_repair_design_after_setup} {
  repair_design -slew_margin $slew_margin_pct -cap_margin 10
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental {*}$allow_congestion -congestion_iterations $incremental_iterations \
  -congestion_report_file $congestion_report
check_placement -verbose
global_connect

# timing before detailed routing
estimate_parasitics -global_routing
report_stage 7_grt
report_clock_arrival 7_grt

# overflow, one report entry for each overflowing global-route cell
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = } $line]} {
      incr overflow
    }
  }
  close $channel
}
set channel [open $level_dir/7_grt.metrics a]
puts $channel "overflow_gcells $overflow"
close $channel
set setup_wns [sta::worst_slack -max -scene slow]
if {$setup_wns < $route_setup_floor_ps} {
  write_db $level_dir/7_grt_failed.odb
  error [format "setup slack %.1f ps at global route is below %.1f ps, so detailed routing is not started" \
    $setup_wns $route_setup_floor_ps]
}
write_db $level_dir/7_grt.odb

# detailed route
detailed_route -output_drc $level_dir/7_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1

# antennas
# The ASAP7 technology LEF states no antenna rules, so this check passes by construction. It stays so
# that a rule added to the LEF is seen.
set antenna_nets [check_antennas -report_file $level_dir/7_route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $level_dir/7_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
  set antenna_nets [check_antennas -report_file $level_dir/7_route_antenna.rpt]
}

# router markers
set markers 0
if {[file exists $level_dir/7_route_drc.rpt]} {
  set channel [open $level_dir/7_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
set channel [open $level_dir/7_grt.metrics a]
puts $channel "drc_markers $markers"
puts $channel "antenna_nets $antenna_nets"
close $channel
puts "router markers: $markers, antenna violations: $antenna_nets"

write_db $level_dir/7_route.odb
