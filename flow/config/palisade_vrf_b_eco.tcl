# ECO round of revision B: revision A's settings (flow/config/palisade_vrf_eco.tcl)
source $::env(FLOW_DIR)/config/palisade_vrf_eco.tcl

# new cells
# Revision B placed no hold buffers in the round from run r43, where its round without them passed
# sign-off (hold +3.0 ps) and one with 10 buffers stopped on DRT-1231 and then routed the whole die
# again. With the tree stage of run r45, which feeds the command queue's flops and clock gates in the
# second bank channel from its foot, the finish stage left hold at -60.3 ps and the round's clock
# swaps at -48.6 ps, so revision B places hold buffers as revision A does.
