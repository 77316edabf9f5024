# revision B of the top: the same design, partitions and settings as revision A, on a die that gives
# up revision_b_cut of its height along the north edge (flow/floorplan.tcl)
source $::env(FLOW_DIR)/config/palisade_vrf.tcl
set revision B
