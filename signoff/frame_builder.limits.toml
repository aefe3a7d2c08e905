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

# SRAM power in the drop analysis. The specification counts each SRAM at its
# estimate: 5 mW for a 256x256, 3 mW for a 256x128 and 2 mW for a 256x64.
# The check adds macro_mw to the power that the kit's SRAM model gives the
# instance, and that model gives every size the same 1.345 pJ per clock edge:
# 2.69 mW for an SRAM clocked on every cycle at 1.0 GHz. Each macro_mw is
# therefore the estimate less 2.69 mW. The 256x64's model alone already draws
# more than its 2 mW estimate; the check takes only a power above zero, so it
# adds the least amount, 0.01 mW, and the 256x64 is counted slightly above its
# model, on the safe side. These figures hold while every SRAM is clocked on
# every cycle.
[power]
macro_mw = { fakeram7_256x256 = 2.31, fakeram_256x128 = 0.31, fakeram_256x64 = 0.01 }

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
