# frame builder: limits from the specification

kind = "block"
kit = "asap7"

# about 50,000 instances planned; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power estimates for the drop analysis
[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# segments and tone maps, MAC across the die
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# frame request and response
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# mapper link, abutting
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# interval indices from the beacon timing block
[[timing.port]]
name = "ivl_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained information rate at full load, from the workload run
[[goal]]
figure = "bench_throughput_mbps"
min = 3100

# a 64-symbol frame request answered within 69 cycles
[[goal]]
figure = "bench_request_latency_cycles"
max = 69

# outline fixed at RTL freeze: 223.56 x 186.30 um die, 1.2:1, from 47% starting utilization
[[goal]]
figure = "die_area_um2"
min = 41649
max = 41650

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.199
max = 1.201
