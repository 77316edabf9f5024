source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Each input is driven by the neighbour's port buffer, and each output sees one buffer input beyond about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]

# the clock pin's driver is left out of the timing views, since write_timing_model would add its delay to every arc
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}

# partition ports
# Every port is registered inside the partition. Each side of a boundary keeps 310 ps of the cycle inside its
# partition and the top's wiring gets the rest, so each delay is the period less the setup uncertainty and 310 ps.
set port_delay [expr {10000 - 40 - 310}]
set core [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input && name != clk && name != scan_en" *]
set_input_delay {*}$core -max $port_delay $inputs
# Inputs change no earlier than 30 ps after the mean arrival, as in the functional mode: the same top
# registers drive them through the same wires in both modes, and the top's hold repair keeps the
# margin in both.
set input_hold_delay 30
set_input_delay {*}$core -min $input_hold_delay $inputs
set_output_delay {*}$core -max $port_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
