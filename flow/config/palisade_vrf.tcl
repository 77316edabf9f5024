set design palisade_vrf
set partition_blackboxes {vrf_bank_group vrf_compress}

# synthesis
set abc_delay_ps 1000
set kept_registers {}

# floorplan
# The die's height is the sum of its bands, so it follows the partitions' placed heights.
set die_width 350.0
set core_margin 0.54
set south_channel 12.0
set middle_channel 6.0
set revision_b_cut 0.06
set north_spare 1.5
set bank_group_channel 8.0
set macro_halo 1.0
set repair_allowance 0.0
set axi_block_height 40.0
set axi_port_rows 4.05

# power grid
set supply_pin_layer M7

# placement
set place_density 0.60
set pin_register_reach 12.0

# scan
set scan_chain_count 16
set scan_chain_shape top
set scan_bin 5.0

# routing
set top_routing_layer M7
