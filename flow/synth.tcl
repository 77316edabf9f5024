yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config/$level.tcl

# libraries
set mapping_libs {}
foreach vt $mapping_vts {
  lappend mapping_libs {*}[liberty_files SS $vt]
}
foreach lib $mapping_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# sources
set sources [lsort $::env(RTL_FILES)]
set package [lsearch -all -inline $sources */vrf_pkg.sv]
set sources [concat $package [lsearch -all -inline -not $sources */vrf_pkg.sv]]
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $partition_blackboxes {
  lappend slang_args --blackboxed-module $module
}
# Modules marked keep_hierarchy (the crossbar's chain steps) are mapped on their own, so that their
# structure follows the floorplan, and are flattened after mapping.
if {[info exists kept_hierarchy] && $kept_hierarchy} {
  lappend slang_args --best-effort-hierarchy
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design
flatten

# registers kept apart
# Registers that hold equal bits for several banks (the row and half of each bank's output) would be
# merged into one flop driving pins up to 80 um apart, so each one is kept as its own register.
# The frontend has already flattened the design, so the registers are found by their hierarchical names.
foreach register $kept_registers {
  select -set kept $design/w:$register %ci1 {t:$*dff*} %i
  select -assert-min 1 @kept
  setattr -set keep 1 @kept
}

# generic synthesis
# Adders use the Kogge-Stone carry map and stay out of the full-adder cells,
# because FAx1 chains were too slow for 1.25 ns at the slow corner.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# register names
# Flops are named after the register bit that they drive, before mapping
# puts an inverter behind every QN output.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# flops
set dont_use_args {}
foreach pattern [concat $dont_use_cells SDFH*] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files SS $flop_vt] end] {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $abc_delay_ps

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# partition instances
# The frontend records a black box's localparams on its instances, and the later stages' netlist
# reader does not accept parameters, so they are cleared.
foreach module $partition_blackboxes {
  tee -q -o $out/blackbox.il dump t:$module
  set channel [open $out/blackbox.il]
  set parameters {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend parameters $name
  }
  close $channel
  foreach name [lsort -unique $parameters] {
    setparam -unset $name t:$module
  }
}

# checks and counts
tee -o $out/1_synth_check.txt check -mapped
lappend liberty_args -liberty $sram_lib
tee -o $out/1_synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
