# Iller-PIFO block at the 1 GHz speed grade, top level with four pifo_slice partitions
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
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

# Port budgets in ps as at 800 MHz, because the neighbours' wires do not get faster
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

# 2.5 mW per SRAM at full rate at 800 MHz, scaled with the access rate to 1 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.125

# Peak workload: four slices enqueue and dequeue every cycle at 1 GHz
[[goal]]
figure = "bench_throughput_gpps"
min = 4.0

# The 800 MHz block's outline: the speed grade keeps its footprint, pins and bump map
[[goal]]
figure = "die_area_um2"
max = 73977.8
