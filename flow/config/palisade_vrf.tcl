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
# With the grid's halo at the placement halo of 1 um, the core grid's M5 straps in the middle channel
# stopped one rail row short of the partitions on each side, since the via stack onto the outermost
# VSS rail would have crossed the halo by a few nanometres. Those two VSS rails, one of them under
# the row of clock buffers at the foot of the second bank channel, were then fed only along M1 and
# M2 from the die's ends, 340 and 86 um away, and sign-off read a static drop of 8.77% on VSS there
# (run r33). At 0.5 um every rail row meets an M5 strap of its net at least every 20 um (a trial on
# the same floorplan).
set partition_grid_halo 0.5

# placement
set place_density 0.60
set pin_register_reach 12.0

# scan
set scan_chain_count 16
set scan_chain_shape top
set scan_bin 5.0

# routing
set top_routing_layer M7
# M7 is the only layer over the compress partition, which obstructs M1 to M6 across the die from
# x = 9.9 to 339.9 um, so every net between the south channel and the bands above crosses it on M7
# or goes round its ends. With a quarter of M7 held back, as of every layer, 188 of the 720 such
# nets went round the ends at global route after placement and overflowed there (3 cells at the
# east end, on the partition views of r31); with none held back on M7, 112 of 772 went round, with
# no overflow, and setup at that route rose from -54.0 to +38.8 ps (a trial on the same views).
# Global route after the tree used under 6% of M7 over the whole die (r29), so the reserve buys
# detailed routing little.
set grt_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.0}
