# Iller-PIFO block, top level with four pifo_slice partitions
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.038]

# Ingress pipes sit next door
[[timing.port]]
name = "enq*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Egress scheduler is across the die
[[timing.port]]
name = "deq*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drop*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# 3% a rail at 1.25 times peak power is 2.4% at the workload's power, shared as 1.9% at the top and 0.5% in each slice
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# Peak workload: four slices enqueue and dequeue every cycle at 800 MHz
[[goal]]
figure = "bench_throughput_gpps"
min = 3.2

# Outline at RTL freeze: 267.57 x 276.48 um, four slices, the spine and the channels under the bump array
[[goal]]
figure = "die_area_um2"
max = 73977.8
