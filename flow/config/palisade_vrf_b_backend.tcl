# revision B's back end is revision A's
source $::env(FLOW_DIR)/config/palisade_vrf_backend.tcl
