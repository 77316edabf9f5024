include = "signoff/palisade_vrf.limits.toml"
design = "designs/palisade_vrf.json"
# Both revisions are judged by this file: revision A as it stands, revision B (the die cut along its
# north edge) with -D top=palisade_vrf_b, which names its run and its build folder.
name = "$top"
related_clocks = [["clk", "aclk"]]
# The top holds about 110,000 placed cells with its partitions, so every tool gets three times its time-out.
patience = 3

[vars]
top = "palisade_vrf"

[files]
synth = "build/$top/1_synth.v"
odb = "build/$top/final.odb"
gds = "build/$top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/palisade_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/palisade_vrf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vrf_bank_group"
lef = "build/vrf_bank_group/vrf_bank_group.lef"
gds = "build/vrf_bank_group/final.gds"
lib = { slow = "build/vrf_bank_group/vrf_bank_group_slow.lib", typical = "build/vrf_bank_group/vrf_bank_group_typical.lib", fast = "build/vrf_bank_group/vrf_bank_group_fast.lib" }

[[macro]]
name = "vrf_compress"
lef = "build/vrf_compress/vrf_compress.lef"
gds = "build/vrf_compress/final.gds"
lib = { slow = "build/vrf_compress/vrf_compress_slow.lib", typical = "build/vrf_compress/vrf_compress_typical.lib", fast = "build/vrf_compress/vrf_compress_fast.lib" }

# port budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["in_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["cmd_*", "done_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every port is driven as if by the neighbour's port buffer and loaded with one buffer input beyond about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# register interface
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register interface answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[3]",
  "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]",
  "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and the writable fields are CTRL bits 2:0 and READ_PRIO bits 0 and 15:8 (Palisade-VRF interface, AXI4-Lite), so data bits 7:3 and 31:16 and byte strobes 3:2 are never read"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the clk domain through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
modes = ["func"]
reason = "aresetn is asynchronous at the pin and enters the aclk domain through a two-flop synchroniser"

[power]
workload = "test=workload"
