set mode $::env(MODE)
set corner $::env(CORNER)
set levels $::env(LEVELS)
set netlist_dir $::env(CHECK_NETLISTS)
# the top design, whose level is palisade_vrf (revision A) or palisade_vrf_b (revision B)
set top palisade_vrf
source $::env(FLOW_DIR)/platform.tcl
sta::set_thread_count 4
suppress_msg 1212 1111

# libraries of one corner
# The SRAM has only a typical view, which both corners read.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [liberty_files $process $vt] {
    read_liberty $lib
  }
}
read_liberty $sram_lib

# netlists
# Each level's netlist is the one written from its newest database, without the physical-only cells
# (taps and fillers have no timing view). A level's SPEF is read only when that database is its final
# one and sign-off has extracted it.
set instances {
  vrf_bank_group {u_bank_group_0 u_bank_group_1 u_bank_group_2 u_bank_group_3}
  vrf_compress {u_compress}
  palisade_vrf {{}}
  palisade_vrf_b {{}}
}
set parasitics {}
set unextracted {}
set ideal {}
foreach level $levels {
  read_verilog $netlist_dir/$level.v
  set channel [open $netlist_dir/$level.source]
  set database [string trim [read $channel]]
  close $channel
  puts "NOTE $level: netlist written from $database"
  set spef [lindex [lsort -decreasing [glob -nocomplain build/signoff*/$level/parasitics/$process.spef]] 0]
  if {[file tail $database] ne "final.odb" || $spef eq ""} {
    lappend unextracted $level
  } else {
    foreach path [dict get $instances $level] {
      lappend parasitics $path $spef
    }
  }
  if {![regexp {(6_cts|7_route|8_finish|final)\.odb$} $database]} {
    lappend ideal $level
  }
}
link_design -no_black_boxes $top

# parasitics
# Each level's SPEF ends at its own ports, and the top's names a partition's pin as the driver or load
# of each net that crosses the boundary, which OpenSTA does not join to the cells inside: read so,
# 1,243 partition output nets were timed with no wire (run r27). With the top extracted, the SPEFs
# are stitched into one (flow/checks/stitch_spef.py), each boundary net holding the top's wire and
# the wire inside each partition copy; without it, the partitions' SPEFs are read under their paths.
set top_spef ""
set part_spefs {}
foreach {path spef} $parasitics {
  if {$path eq ""} {
    set top_spef $spef
  } else {
    lappend part_spefs --part $path=$spef
  }
}
if {$top_spef ne ""} {
  set stitched $::env(STITCH_DIR)/stitched_$process.spef
  puts "NOTE [exec python3 $::env(FLOW_DIR)/checks/stitch_spef.py --top $top_spef {*}$part_spefs --out $stitched]"
  read_spef $stitched
} else {
  foreach {path spef} $parasitics {
    read_spef -path $path $spef
  }
}
if {[llength $unextracted]} {
  puts "NOTE no parasitics for [join $unextracted {, }], so their wires are not timed"
}

# drivers left without parasitics
# A driver whose net reaches a load but carries no parasitics would be timed with no wire, so the
# run counts them and fails on any. Dummy clock loads and unread inputs drive nothing and are left
# out of the count.
set unannotated 0
if {[llength $parasitics]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set in_list 0
      continue
    }
    set name [string trim $line]
    if {!$in_list || $name eq ""} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "report_parasitic_annotation listed $name, which is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
  incr unannotated $partial
  puts "NOTE $unannotated drivers with loads have no or partial parasitics ($listed listed without, $partial partial)"
}

# constraints
# The clocks are propagated only once every level has its tree.
set ::clock_tree_built [expr {[llength $ideal] == 0}]
if {[llength $ideal]} {
  puts "NOTE ideal clocks, because no clock tree is built in [join $ideal {, }]"
}
read_sdc $::env(FLOW_DIR)/constraints/${top}_$mode.sdc

# worst and total negative slack
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
set failed 0
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failed
  }
  puts [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check $worst $total]
}
if {$unannotated > 0} {
  puts [format "FAIL %s %s parasitics: %d drivers with loads lack parasitics, so their nets are timed without their wire" \
    $mode $corner $unannotated]
  incr failed
}
exit [expr {$failed ? 1 : 0}]
