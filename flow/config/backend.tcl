# clock tree
# Both partitions are built to one insertion delay from their clk pin to their registers at the
# slow corner, so that the top can balance its own boundary registers to a single arrival.
set clock_insertion_target_ps 280.0
set clock_insertion_tolerance_ps 15.0
set clock_delay_buffer BUFx4_ASAP7_75t_L

# timing repair
# Hold is repaired with margin at both corners, because the SRAM inputs need about 50 ps of hold
# and flat timing at the top reads a few picoseconds worse than the partition alone.
set setup_margin_ps 20.0
set hold_margin_ps 10.0
set route_setup_margin_ps 5.0
set route_hold_margin_ps 10.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 50

# Detailed routing starts only from a database whose setup slack at global route is above this.
set route_setup_floor_ps -50.0

# routing
set route_layer_adjustment 0.25
set route_iterations 64

# fill
# Fill goes in after detailed routing, so it uses plain filler cells. The decap cells carry M1
# shapes of their own, which could break spacing to the routed wires.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
