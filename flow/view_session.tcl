# one corner's libraries and the level's physical views, for a timing view or an abstract
# One corner a session: with several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config/$level.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach partition $partition_blackboxes {
  read_lef $::env(BUILD_DIR)/$partition/$partition.lef
}

suppress_message STA 1212
suppress_message STA 1111
set process [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach lib [liberty_files $process $vt] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $sram_lib
foreach partition $partition_blackboxes {
  read_liberty -corner $corner $::env(BUILD_DIR)/$partition/${partition}_$corner.lib
}
