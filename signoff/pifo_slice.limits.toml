# Iller-PIFO scheduler slice, the hardened partition (four copies at the top)
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of one slice
cells = 52000

[timing]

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

# 3% a rail at 1.25 times peak power is 2.4% at the workload's power, shared as 0.5% in the slice and 1.9% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

# Outline at RTL freeze: 90.72 x 136.08 um, 3:2 at 54% utilization with the monitor keep-out
[[goal]]
figure = "die_area_um2"
max = 12345.2
