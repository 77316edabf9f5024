source $::env(FLOW_DIR)/config/backend.tcl

# clock tree
# The tree spans 80 x 134 um from the clk pin at the middle of the south edge, so no branch is
# longer than about 180 um and runs mostly north. M5 is the vertical layer of the M5 and M6 straps.
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_buffer_distance 60.0

# Each clock gate drives about 41 flops, so leaf clusters of up to 40 sinks within 20 um let one leaf
# buffer serve a gate's flops. Clusters of 24 within 12 um gave 71 ps of spread at the slow corner
# against 40 ps.
set clock_cluster_size 40
set clock_cluster_diameter 20.0
