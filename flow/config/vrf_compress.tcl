set design vrf_compress
set partition_blackboxes {}

# synthesis
set abc_delay_ps 1000
set kept_registers {u_west.bank_row u_west.bank_half u_east.bank_row u_east.bank_half}
set kept_hierarchy 1

# floorplan
set die_width 330.0
set core_margin 0.54
set utilisation 0.50
set macro_halo 1.0
set repair_allowance 0.031
set grant_width 40.0

# power grid
set supply_pin_layer M6

# placement
set place_density 0.60
set pin_register_reach 15.0

# scan
set scan_chain_count 3
set scan_chain_shape east
set scan_bin 5.0

# routing
# The crossbar's buses run east and west, so nearly all of the demand is on M2, M4 and M6, and the
# vertical layers stay below half full. With a quarter of every layer held back, global route
# overflowed in 2,239 gcells (8,164 tracks); with less held back on M4 and M6, 27 tracks remained.
set top_routing_layer M6
set grt_layer_adjustments {M2 0.25 M3 0.2 M4 0.05 M5 0.2 M6 0.05}
