# revision B's plan is revision A's: every position counts from the south and west edges, so only the
# AXI4-Lite pins, which stand on the north edge, move, down with it
source $::env(FLOW_DIR)/plan/palisade_vrf.tcl
