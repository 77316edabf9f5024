source $::env(FLOW_DIR)/config/backend.tcl

# clock tree
# The partitions cover the bank row, and over them the top has only M7, which runs vertically. The
# tree's horizontal runs therefore stay in the channels, where M6 is the horizontal layer with the
# lowest resistance, and its vertical runs cross the partitions on M7. The two have nearly the same
# resistance (12 and 12.5 ohm/um), and the estimate takes each direction from its own layer.
set clock_wire_layers {M6 M7}
set clock_routing_layers M4-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_buffer_distance 60.0

# Most of the top's clock gates drive 32 or 33 flops, so the partitions' leaf clusters of up to 40
# sinks within 20 um serve here too.
set clock_cluster_size 40
set clock_cluster_diameter 20.0
# The routed top's leaves behind the command queue's clock gates held 4 to 11 flops each but ran up
# to 152 um along the south channel (run r26), as the compress partition's did along its band, so
# its leaves are cut into runs the same way.
set clock_leaf_max_sinks 20
set clock_leaf_max_span_um 30.0
# A leaf reached more than this before its clock's mean gets delay buffers (flow/top_cts.tcl).
set clock_leaf_early_ps 30.0

# clock buffers beside the supply straps
# Revision B's static drop on VDD (1.23% against 1%, runs r39 and r40) stood at a register-tree
# buffer 3.5 um along the rails from the only M5 strap of the short rows in a channel between bank
# groups, where elsewhere no cell stands more than half the strap pitch of 5.4 um from one. On the
# routed tops of run r39, four clock buffers of revision B and three of revision A stood further. The
# ECO round's trial of moving them (run r40) took that drop to 0.86%, but its detailed route broke
# the routing check, so the tree stage moves them before routing (flow/top_cts.tcl, flow/strap.tcl).
set clock_strap_reach_um 2.7
set clock_strap_layer M5

# partition feed
# The spine's stages set the earliest arrival at the partitions, and through them the whole tree's
# insertion delay. With a BUFx8 every 60 um the clk pin of the easternmost bank group, 305 um from
# the port, was reached at 313 ps (slow), and with a BUFx12 every 100 um at 212 ps.
set partition_spine_buffer BUFx12_ASAP7_75t_L
set partition_spine_distance 100.0

# routing
# The top's own cells fill the south channel under the compress partition, and some of its nets
# join cells in two of the channels between bank groups, where the top has no horizontal layer over
# the bank group between them and global route must take them round through the middle channel.
# With the common reserve (half of M2, 0.4 of M3, 0.15 above) the first global route after the tree
# needed 35 extra passes (15 minutes) to clear its overflow, and the incremental route after hold
# repair had not finished after 110 minutes (run r24). With a quarter of every layer held back,
# M6 had too little room left for those detours: 35 passes left 635 tracks of overflow on M6, and
# with overflow allowed, and so only 10 passes, 1,540 tracks. The reserve on M2 and M3 is therefore
# that of global route after placement, and above them that of the common reserve.
# M7 keeps no reserve, as at global route after placement (flow/config/palisade_vrf.tcl).
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.0}
# The first global route after the tree needed 15 to 17 extra passes (r26, r29), which the 30 given
# here cover. The incremental route after hold repair then ran the router's default 50 passes on
# one thread for more than 100 minutes without finishing (r29). On the tree with its branch flops
# behind their own buffer (trials of the route stage on the placed top of r29), the same route
# stopped with 3 global-route cells of overflow at x 339 um, y 30 to 36 um, at the east end of the
# middle channel (GRT-0232); with overflow allowed and 20 passes it ended, but setup fell from
# +5.1 ps after repair to -185.7 ps, since a net of the reset tree that crosses the compress
# partition was taken round its east end (370 um of guides in place of about 100). Neither a second
# round of slew and setup repair (-214.8 ps) nor routing every net again (477 tracks of overflow on
# M6, -454.1 ps) mended it. Placed on the compress partition's views of r31, 720 of the top's nets
# join the south channel to the bands above the compress partition, 188 of them go round its ends
# at global route after placement, where the channels meet the 10 um strips beside it, and that
# route already overflows by 3 cells at the east end, so that the tree stage stops. The top stays
# open there until its placement keeps such nets off the ends. With overflow allowed and the passes
# capped, the route stage at least ends.
set route_allow_overflow 1
set route_congestion_iterations 30
set route_incremental_iterations 20
# design repair again after the route stage's setup repair (flow/route.tcl)
set route_repair_design_after_setup 1
# slew margin of the route stage's design repair, in percent (flow/route.tcl): on revision B's
# global-route database 30% took the drivers of the compress partition's input buses from up to
# 356 ps to 190 ps or less, with 270 drivers resized and 40 buffers added (run r38)
set route_slew_margin_pct 30

# ECO round
# The round's new cells cost the top a detailed route of the whole die: with 85 hold buffers and 11
# repair buffers, 1,815 nets were routed again, and the router's passes took 28 and 34 minutes on 7
# threads with 12,016 and then 826 violations left (r27), as in an earlier round on 4 threads, whose
# third pass still had 637. The round therefore repairs the top by Vt swaps alone, and what they
# leave stays listed, until the route stage leaves less for the round to do.
set eco_new_cells 0

# port budgets
# The route stage and the ECO round read the SDC again once parasitics are loaded, so that the port
# budgets count from the register that is nearest the mean with them (flow/eco.tcl).
set port_budgets_after_parasitics 1

# hold at the partitions' inputs
# The route stage repairs hold to route_hold_margin_ps with global-route parasitics. On the top of
# run r34 the paths from scan_in[12] into the compress partition's scan_in[0] kept 5 ps there and
# read -3.5 ps in sign-off with the routed parasitics, 8.5 ps less, and the ECO round's Vt swaps
# could not mend them; linked flat, the same kind of path into the partition's first flop read a
# further 8.7 ps worse than through the partition's timing view. The partitions' inputs therefore
# get 12 ps more hold margin in the top's back end, through the SDC's flow-only switch.
# Linked flat, r41's signed-off revision A still read hold -1.7 ps at the fast corner on a path from
# an ingress output lane into a compress-partition register. Run r42's revision B, built with 16 ps,
# read -0.2 ps flat on such a path (u_ingress.g_out_lane[11].data_q[29] into
# u_compress/u_upper_lanes.entry_data_0[125]), which the top's sign-off passed at +15.5 ps through
# the compress partition's view. Linked flat, the partition's clock path to that register took
# 217.8 ps at FF under the late derate and its input buffers 40.0 ps under the early one, so the
# check at the pin stands at 217.8 + 7.3 - 40.0 = 185.1 ps, against the view's 168.6 ps; without the
# 5% derates it would be 172.6 ps, so most of the 16.5 ps is the derates, which the view's arcs
# appear to leave out. The margin is therefore 24 ps.
set ::partition_input_hold_margin_ps 24.0

# setup at the inputs
# Linked flat, the port budgets count from the mean arrival over every level's registers, which on
# revision B of run r41 came 17.8 ps after the top's own reference at the slow corner (516.3 against
# 498.5 ps), and in_valid into the ingress ready register, the top's worst setup path in sign-off at
# +16.4 ps, read -1.4 ps there. The inputs of clk get 25 ps more setup margin in the top's back end,
# through the SDC's flow-only switch.
set ::port_input_setup_margin_ps 25.0

# hold at late registers
# Revision A's hold misses in sign-off of run r40 (-4.7 ps at FF, 28 endpoints) are input paths into
# the read port's request registers, clocked 54 ps after the mean at FF, and revision B's (-4.6 ps,
# run r39 and again in r40) a bare scan wire into a command-queue entry clocked 50 ps after it: the
# route stage had repaired both to its 5 ps with global-route parasitics. Registers clocked more
# than 25 ps after the mean at either corner get 10 ps more hold margin wherever the flow reads the
# SDC with the tree built (the tree stage's timing repair, the route stage and the ECO round),
# through the SDC's flow-only switch.
set ::late_register_after_ps 25.0
set ::late_register_hold_margin_ps 10.0
