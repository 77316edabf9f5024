set stage_input $::env(LEVEL_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/load.tcl

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# electrical repair
# Every port gets a buffer, so that the partition's abstract sees one cell at each port.
estimate_parasitics -placement
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The functional constraints hold scan_en at 0, and repair leaves a constant net unbuffered, so
# the case is lifted while the scan enable tree is built.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
source $::env(FLOW_DIR)/report.tcl
report_stage 4_place

write_db $level_dir/4_place.odb
