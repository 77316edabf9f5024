set stage_input $::env(LEVEL_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 follow the rows, M5 and M6 straps carry the level's current, and the partitions' supply
# pins are their M6 straps. The top adds M7 straps, which land on the partitions' M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$supply_pin_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAMs
# The SRAM's supply pins are M4 bars across its width, so M5 straps over the macro take them up to
# the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions
# At the top, the core grid's M7 straps run across the partitions, and a grid of connections alone
# lands them on each partition's M6 supply pins. Straps of the partitions' own would stand apart
# from the core grid. The grid's halo round a partition may be narrower than the placement halo
# (partition_grid_halo): the core grid's M5 straps stop at it, and a rail row whose via stack would
# cross it is left off them.
if {[llength $partition_blackboxes] > 0} {
  set grid_halo [expr {[info exists partition_grid_halo] ? $partition_grid_halo : $macro_halo}]
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_blackboxes \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

write_db $level_dir/3_pdn.odb
