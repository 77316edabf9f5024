# placed abstract of a partition
# One corner a session, because a view written with both corners loaded takes the slow corner's
# clock-to-output for the fast one too.
set single_corner $::env(ABSTRACT_CORNER)
set stage_input $::env(LEVEL_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::timing_model_view 1
source $::env(FLOW_DIR)/load.tcl

# No input keeps a driving cell, since write_timing_model would add the driver's delay to every
# arc. At the top the partitions' inputs are driven by the top's own cells.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -scene $single_corner -library_name ${design}_$single_corner \
  $level_dir/${design}_$single_corner.lib
if {$single_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
