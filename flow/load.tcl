set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach partition $partition_blackboxes {
  read_lef $::env(BUILD_DIR)/$partition/$partition.lef
}

# slow and fast corners, or one of them for a timing view
suppress_message STA 1212
suppress_message STA 1111
set corners {slow SS fast FF}
if {[info exists single_corner]} {
  set corners [list $single_corner [dict get $corners $single_corner]]
}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [liberty_files $process $vt] {
      read_liberty -corner $corner $lib
    }
  }
}

# The SRAM has one typical view for both corners. OpenSTA loads a library name
# once, so the fast corner reads a renamed copy.
set sram_lib_fast $::env(BUILD_DIR)/lib/${sram_master}_fast.lib
if {![file exists $sram_lib_fast]} {
  file mkdir [file dirname $sram_lib_fast]
  set channel [open $sram_lib]
  set text [read $channel]
  close $channel
  regsub {library\s*\(\s*(\w+)\s*\)} $text {library(\1_fast)} text
  set channel [open $sram_lib_fast.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $sram_lib_fast.tmp $sram_lib_fast
}
dict for {corner process} $corners {
  read_liberty -corner $corner [expr {$corner eq "fast" ? $sram_lib_fast : $sram_lib}]
  foreach partition $partition_blackboxes {
    read_liberty -corner $corner $::env(BUILD_DIR)/$partition/${partition}_$corner.lib
  }
}

# design
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $level_dir/1_synth.v
  link_design $design
}

# constraints
read_sdc $::env(SDC_FILE)

# wires
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
