source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]

# aclk is divided from the source of clk outside the block, with its rising edges on every other rising edge of clk
create_clock -name aclk -period 2500 -waveform {0 1250} [get_ports aclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clk and aclk arrive on their own pins, and the chip keeps the skew between those pins within 25 ps.
# The clk and aclk crossings are timed as synchronous paths, so that skew is added to their uncertainty in both directions.
set_clock_uncertainty -setup 65 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 65 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 35 -from [get_clocks aclk] -to [get_clocks clk]

# Flow only: the top's back end gives the partitions' inputs more hold margin than its own flops, as an uncertainty
# on the partitions' clk pins, which there replaces the clock's own. Sign-off leaves ::partition_input_hold_margin_ps
# unset, and so times these pins with the clock's uncertainty alone.
if {[info exists ::partition_input_hold_margin_ps]} {
  set partition_clk_pins [get_pins {u_compress/clk u_bank_group_*/clk}]
  set_clock_uncertainty -setup 40 $partition_clk_pins
  set_clock_uncertainty -hold [expr {10 + $::partition_input_hold_margin_ps}] $partition_clk_pins
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Flow only: registers clocked more than ::late_register_after_ps after their clock's mean arrival at any corner get
# ::late_register_hold_margin_ps more hold margin, as an uncertainty on their clock pins. Hold into such a register
# loses most between global route and sign-off: the input paths into the read port's late request registers and a
# bare scan wire into a late command-queue entry kept the route stage's 5 ps there and read -4.7 and -4.6 ps in
# sign-off (runs r39 and r40). The flow reads this wherever the tree is built; sign-off leaves both unset.
if {[info exists ::late_register_hold_margin_ps] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set late_registers {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        if {$time - [dict get $means $corner] > $::late_register_after_ps * 1e-12} {
          lappend late_registers $pin
          break
        }
      }
    }
  }
  # A pin's own uncertainty replaces its clock's for both checks, so setup is given again.
  if {[llength $late_registers]} {
    set_clock_uncertainty -setup 40 $late_registers
    set_clock_uncertainty -hold [expr {10 + $::late_register_hold_margin_ps}] $late_registers
  }
  puts "registers given more hold margin, clocked over $::late_register_after_ps ps after the mean: [llength $late_registers]"
}

# functional mode
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
  # scan_en is held low in functional operation. The flow sets ::scan_enable_free to leave it a timed input,
  # so that the shift paths get their hold repair from these same constraints.
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram_256x64 has only a typical view, so its delays carry 10% each way. It is seen only when the
# bank groups are linked flat, not through their own timing views.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# drivers and loads
# Each input is driven by the neighbour's port buffer, and each output sees one buffer input beyond about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Flow only: the top's back end gives the inputs of clk ::port_input_setup_margin_ps more setup margin, as a later
# input delay. Sign-off counts the port budgets from the register nearest the mean arrival at the top's own registers,
# whereas the design linked flat counts them from the mean over every level's registers, which came later: revision B
# of run r41 counted its inputs from 516.3 ps at the slow corner flat against 498.5 ps in the top's sign-off, so that
# in_valid into the ingress ready register, the top's worst setup path at +16.4 ps, read -1.4 ps flat
# (make flat-timing). Sign-off leaves the switch unset.
set input_setup_margin [expr {[info exists ::port_input_setup_margin_ps] ? $::port_input_setup_margin_ps : 0.0}]

# ingress and read port (south)
set core [at_mean_arrival clk]
set south_inputs [get_ports -filter "direction == input" {in_* rd_*}]
set south_outputs [get_ports -filter "direction == output" {in_* rd_*}]
set_input_delay {*}$core -max [expr {440 + $input_setup_margin}] $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 440 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# command and done (east)
set east_inputs [get_ports -filter "direction == input" {cmd_* done_*}]
set east_outputs [get_ports -filter "direction == output" {cmd_* done_*}]
set_input_delay {*}$core -max [expr {625 + $input_setup_margin}] $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 625 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# scan (west)
set_input_delay {*}$core -max [expr {625 + $input_setup_margin}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 625 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {$scan_enable_free} {
  set_input_delay {*}$core -max [expr {625 + $input_setup_margin}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# AXI4-Lite (north)
set axi [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1250 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1250 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports aresetn]

# rst_n and aresetn are asynchronous at the pins and each feeds only the first stage of its two-flop synchroniser.
# The pin to that stage is bounded to 1250 ps, one functional clk period, so that assertion and release are seen at a known edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n aresetn}]

# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n aresetn}]
