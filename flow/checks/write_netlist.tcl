set database $::env(DATABASE)
set netlist $::env(NETLIST)
set listing $::env(SCAN_LISTING)
set_thread_count 4
read_db $database
set block [ord::get_db_block]

# chain listing
# The listing is written when the chains are stitched. A database from an older placement than the
# listing holds other flops, so the two are compared name by name before anything is simulated.
set listed [dict create]
set lengths [dict create]
set channel [open $listing]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {$line eq ""} continue
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    puts "FAIL $listing line $number is not 'chain flop': $line"
    exit 1
  }
  dict set listed [string map {\\ {}} $name] $chain
  dict incr lengths $chain
}
close $channel

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 1
  }
}
set unlisted {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
set absent {}
foreach name [dict keys $listed] {
  if {![dict exists $scan_flops $name]} {
    lappend absent $name
  }
}
if {[llength $unlisted] || [llength $absent]} {
  puts "FAIL $database has [dict size $scan_flops] scan flops and $listing lists [dict size $listed]:\
    [llength $unlisted] unlisted [lrange $unlisted 0 2], [llength $absent] absent [lrange $absent 0 2]"
  exit 1
}

set channel [open [file rootname $netlist].lengths w]
foreach chain [lsort -integer [dict keys $lengths]] {
  puts $channel "$chain [dict get $lengths $chain]"
}
close $channel

# port names on other nets
# write_verilog leaves a plain name such as scan_out[0] unescaped, so a net of that name that is no
# longer the port's net becomes the port bit in the netlist and is shorted to it.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "NOTE net [$net getName] is not on the port of that name, but the netlist joins them"
  }
}

# netlist
# Taps and fill have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "$database: [dict size $scan_flops] scan flops in [dict size $lengths] chains, written to $netlist"
