set design vrf_bank_group
set partition_blackboxes {}

# synthesis
set abc_delay_ps 1000
set kept_registers {}

# floorplan
set die_width 80.0
set core_margin 0.54
set utilisation 0.53
set sram_channel 12.0
set sram_stack_gap 2.16
set macro_halo 1.0
set repair_allowance 0.013

# power grid
set supply_pin_layer M6

# placement
set place_density 0.65

# scan
set scan_chain_count 3
set scan_chain_shape loop
set scan_bin 5.0

# routing
set top_routing_layer M6
