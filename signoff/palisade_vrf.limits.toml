kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["in_*", "rd_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["cmd_*", "done_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_dense_compress_cycles"
max = 48

[[goal]]
figure = "bench_write_latency_cycles"
max = 10

[[goal]]
figure = "bench_read_latency_cycles"
max = 6
