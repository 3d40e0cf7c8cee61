# Sign-off configuration of the slice partition
include = "signoff/pifo_slice.limits.toml"
design = "designs/pifo_slice.json"
patience = 2

[files]
synth = "build/pifo_slice/synth/synth.v"
def = "build/pifo_slice/final/final.def"
gds = "build/pifo_slice/final/final.gds"

# Power and IR drop over the workload run's sustained phase, which the run
# marks. Its warm-up and its long stretches across forced scrub visits,
# with pauses between them, would dilute the peak workload's activity.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pifo_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pifo_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pifo_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Slice ports: registered on both sides, 252 ps kept inside of each 1,212 ps port path
[[timing.port]]
name = "*"
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The slice is tested where it stands, in the block's bench, which also needs the top's register files
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 90.72
max = 90.72

[[goal]]
figure = "die_height_um"
min = 136.08
max = 136.08
