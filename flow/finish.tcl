set stage_input $::env(LEVEL_DIR)/7_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/config/${level}_backend.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# scan enable, cut as in the earlier stages
set_false_path -from [get_ports scan_en]

# fill
# Every gap in the rows is filled, so the wells run unbroken to the taps.
filler_placement $fill_masters
check_placement -verbose
global_connect

# database, layout and netlist
# The database is written before extraction, which drops the router's patches.
write_db $level_dir/8_finish.odb
write_def $level_dir/8_finish.def
write_verilog $level_dir/8_finish.v

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/8_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/8_finish.spef
}

# reports
report_stage 8_finish
report_clock_arrival 8_finish
set routed [open $level_dir/7_grt.metrics]
set lines [split [read $routed] \n]
close $routed
set channel [open $level_dir/8_finish.metrics a]
foreach line $lines {
  if {[lindex $line 0] in {drc_markers antenna_nets}} {
    puts $channel $line
  }
}
close $channel
