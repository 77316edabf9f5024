# timing view and abstract of a routed level, or with VIEW_MODE the constraints of one mode
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set view_dir $level_dir/views
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
file mkdir $view_dir
source $::env(FLOW_DIR)/view_session.tcl

read_db $level_dir/final.odb
read_spef -corner $corner $level_dir/final.spef

# constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(SDC_FILE)
if {[llength $partition_blackboxes]} {
  if {$mode ne "func" || $corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
  }
  if {$mode ne "func"} {
    return
  }
}

# constraints without any driving cell
# The clock pin's driver is left out by the constraints' own switch, and the data inputs lose
# theirs here, since write_timing_model would add a driver's delay to every arc. At the top the
# partition's inputs are driven by the top's own cells.
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
