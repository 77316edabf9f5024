include = "signoff/vrf_compress.limits.toml"
design = "designs/vrf_compress.json"

[files]
synth = "build/vrf_compress/1_synth.v"
odb = "build/vrf_compress/final.odb"
gds = "build/vrf_compress/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_compress_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_compress_shift.sdc"]

# the bank groups around the partition in the bench hold the SRAMs
[[macro]]
name = "fakeram_256x64"

# port budgets
# A partition keeps 310 ps of the cycle on each side of a boundary, and the top's wiring has the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 9.65]
output_ns = [0.0, 9.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

[power]
workload = "test=workload"

# the floorplan check, on a placed database with slot 15's first data pin moved to the west end
[[fault]]
name = "moved_south_pin"
build = "DATABASE=build/vrf_compress/4_place.odb FAULT_DATABASE=build/vrf_compress/4_place.odb FAULT_PIN='beat_data[480]' FAULT_X=0.6 openroad -exit -no_init -no_splash tests/cases/floorplan_moved_pin.tcl"
command = "make check-floorplan LEVEL=vrf_compress DATABASE=build/vrf_compress/4_place.odb"
says = "FAIL pins/south_slots"
needs = ["build/vrf_compress/4_place.odb"]

# the shift simulation, on a placed database whose chain 1 bypasses its tenth flop
[[fault]]
name = "bypassed_scan_flop"
build = "DATABASE=build/vrf_compress/4_place.odb FAULT_DATABASE=build/vrf_compress/4_place.odb SCAN_LISTING=build/vrf_compress/scan_chains.txt FAULT_CHAIN=1 FAULT_POSITION=9 openroad -exit -no_init -no_splash tests/cases/scan_skipped_flop.tcl"
command = "make scan-sim-vrf_compress DATABASE_vrf_compress=build/vrf_compress/4_place.odb"
says = "FAIL chain 1"
needs = ["build/vrf_compress/4_place.odb"]

# the Vt check, on a placed database with half its cells swapped to SLVT
[[fault]]
name = "slvt_share"
build = "DATABASE=build/vrf_compress/4_place.odb FAULT_DATABASE=build/vrf_compress/4_place.odb openroad -exit -no_init -no_splash tests/cases/vt_slvt_swap.tcl"
command = "make check-vt-vrf_compress DATABASE_vrf_compress=build/vrf_compress/4_place.odb"
says = "FAIL vt/vrf_compress"
needs = ["build/vrf_compress/4_place.odb"]
