# Iller-PIFO scheduler slice at the 1 GHz speed grade, four copies in iller_pifo_1ghz
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of one slice
cells = 52000

[timing]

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

# 3% a rail at 1.25 times peak power is 2.4% at the workload's power, shared as 0.5% in the slice and 1.9% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2.5 mW per SRAM at full rate at 800 MHz, scaled with the access rate to 1 GHz
[power]
macro_mw.fakeram_256x64 = 3.125

# The 800 MHz slice's outline: the speed grade keeps its footprint
[[goal]]
figure = "die_area_um2"
max = 12345.2
