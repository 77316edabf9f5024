include = "signoff/vrf_bank_group.limits.toml"
design = "designs/vrf_bank_group.json"

[files]
synth = "build/vrf_bank_group/1_synth.v"
odb = "build/vrf_bank_group/final.odb"
gds = "build/vrf_bank_group/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_bank_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_bank_group_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# port budgets
# A partition keeps 310 ps of the cycle on each side of a boundary, and the top's wiring has the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.65]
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
