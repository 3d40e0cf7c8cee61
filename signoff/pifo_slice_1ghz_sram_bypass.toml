# Sign-off configuration of the slice partition at the 1 GHz speed grade after the SRAM test bypass ECO
include = "signoff/pifo_slice_1ghz.limits.toml"
design = "build/sram_bypass/designs/pifo_slice_1ghz.json"
patience = 2

[files]
synth = "build/pifo_slice_1ghz/sram_bypass_synth/synth.v"
def = "build/pifo_slice_1ghz/sram_bypass/sram_bypass.def"
gds = "build/pifo_slice_1ghz/sram_bypass/sram_bypass.gds"

# Power and IR drop over the workload run's sustained phase, which the run
# marks. Its warm-up and its long stretches across forced scrub visits,
# with pauses between them, would dilute the peak workload's activity.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pifo_slice_1ghz/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pifo_slice_1ghz/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pifo_slice_1ghz/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeram_256x64.lib" }

# test_mode stays free, so that equivalence also compares the bypass
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Slice ports: registered on both sides, 252 ps kept inside of each 962 ps port path
[[timing.port]]
name = "*"
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.71]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The slice is tested where it stands, in the block's bench, which also needs the top's register files
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

# Outline of the 800 MHz grade, which this grade keeps
[[goal]]
figure = "die_width_um"
min = 90.72
max = 90.72

[[goal]]
figure = "die_height_um"
min = 136.08
max = 136.08

# The released routed layout, which the ECO may only add to
[frozen]
start = "build/pifo_slice_1ghz/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released database of release 1.4"

# Size of the ECO
# Each SRAM gets 64 multiplexers, its XORs and nine select cells, and the
# top's multiplexers of read bits with little slack stand beside their loads
# in copies, each read from a tap buffer at the write pin. Only the 1 GHz top
# swaps a few cells on its multiplier paths to SLVT.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1250
