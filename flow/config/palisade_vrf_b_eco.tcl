# ECO round of revision B: revision A's settings (flow/config/palisade_vrf_eco.tcl)
source $::env(FLOW_DIR)/config/palisade_vrf_eco.tcl

# new cells
# Revision B places no hold buffers in the round. In run r43 its round without them passed sign-off
# (hold +3.0 ps, setup +29.5 ps), while the flow, counting its flow-only margins, read -0.5 ps after
# the swaps; with them, the round placed 10 buffers, its detailed route stopped on DRT-1231 at
# u_ingress.g_slot[1].g_lane[9].data_q[23]_reg/SE, and after the restart the router took the whole
# die again, from 7,001 violations to 333 that stood from pass to pass.
set eco_new_cells 0
