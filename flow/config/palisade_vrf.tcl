set design palisade_vrf
set partition_blackboxes {vrf_bank_group vrf_compress}

# synthesis
set abc_delay_ps 1000

# floorplan
# The die's height is the sum of its bands, so it follows the partitions' placed heights.
set die_width 350.0
set core_margin 0.54
set south_channel 12.0
set middle_channel 6.0
set north_reserve 12.0
set bank_group_channel 8.0
set macro_halo 1.0
set axi_block_height 20.0

# power grid
set supply_pin_layer M7

# placement
set place_density 0.60

# scan
set scan_chain_count 16
set scan_chain_shape top
set scan_bin 5.0

# routing
set top_routing_layer M7
