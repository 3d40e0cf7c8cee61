# Sign-off configuration of the block top level
include = "signoff/iller_pifo.limits.toml"
design = "designs/iller_pifo.json"
patience = 3

# Views of the slice: the routed ones at sign-off, the placed ones for an early run
[vars]
slice_views = "build/pifo_slice/final"

[files]
synth = "build/iller_pifo/synth/synth.v"
def = "build/iller_pifo/final/final.def"
gds = "build/iller_pifo/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iller_pifo/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iller_pifo/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iller_pifo/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
# Run-time copy of the kit view without power groups: power.macro_mw counts the SRAM
lib = { typical = "build/macros/fakeram_256x64.lib" }

[[macro]]
name = "pifo_slice"
lef = "$slice_views/pifo_slice.lef"
gds = "build/pifo_slice/final/final.gds"
lib = { slow = "$slice_views/pifo_slice_slow.lib", typical = "$slice_views/pifo_slice_typical.lib", fast = "$slice_views/pifo_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
reason = "TAP reset from a pin, asynchronous to clk"

# Shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = "enq*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "deq*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drop*"
modes = ["shift"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan pins sit on the west edge next to the tester's drivers
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TAP pins: half a TCK period in, a quarter out
[[timing.port]]
name = "t*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
