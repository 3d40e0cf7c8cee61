# Sign-off configuration of the block top level after the SRAM test bypass ECO
# The bump file holds the feed points of both core rails, made from the bump
# map by make bump-sources
include = ["signoff/iller_pifo.limits.toml", "signoff/iller_pifo.bumps.toml"]
design = "build/sram_bypass/designs/iller_pifo.json"
patience = 3

# Views of the slice after its own ECO
[vars]
slice_views = "build/pifo_slice/sram_bypass"

[files]
synth = "build/iller_pifo/sram_bypass_synth/synth.v"
def = "build/iller_pifo/sram_bypass/sram_bypass.def"
gds = "build/iller_pifo/sram_bypass/sram_bypass.gds"

# Power and IR drop over the workload run's sustained phase, which the run
# marks. Its warm-up and its long stretches across forced scrub visits,
# with pauses between them, would dilute the peak workload's activity.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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
gds = "build/pifo_slice/sram_bypass/sram_bypass.gds"
lib = { slow = "$slice_views/pifo_slice_slow.lib", typical = "$slice_views/pifo_slice_typical.lib", fast = "$slice_views/pifo_slice_fast.lib" }

# test_mode stays free, so that equivalence also compares the bypass
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, asserted asynchronously and released through the reset synchronizer"

# TAP reset: it clears the TAP's own flops directly. IEEE 1149.1 holds TMS high
# while it is released, so the TAP state machine stays in Test-Logic-Reset.
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_run", "u_tap.state", "u_tap.tdo"]
reason = "asynchronous TAP reset from a pin, released while TMS is high"

# BIST run bit into clk, and BIST status back into tck, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run", "u_mbist.done", "u_mbist.fail", "u_mbist.slice_status"]
reason = "static levels during a BIST run, each bit through a two-flop synchronizer; a fail bit is read only after its done bit"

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

# Descriptor bits [21:0] carry nothing in any descriptor kind, so their input registers are never read
[[allow]]
what = "unread_input"
names = ["enq0_desc[0]", "enq0_desc[1]", "enq0_desc[2]", "enq0_desc[3]", "enq0_desc[4]", "enq0_desc[5]", "enq0_desc[6]", "enq0_desc[7]", "enq0_desc[8]", "enq0_desc[9]", "enq0_desc[10]", "enq0_desc[11]", "enq0_desc[12]", "enq0_desc[13]", "enq0_desc[14]", "enq0_desc[15]", "enq0_desc[16]", "enq0_desc[17]", "enq0_desc[18]", "enq0_desc[19]", "enq0_desc[20]", "enq0_desc[21]", "enq1_desc[0]", "enq1_desc[1]", "enq1_desc[2]", "enq1_desc[3]", "enq1_desc[4]", "enq1_desc[5]", "enq1_desc[6]", "enq1_desc[7]", "enq1_desc[8]", "enq1_desc[9]", "enq1_desc[10]", "enq1_desc[11]", "enq1_desc[12]", "enq1_desc[13]", "enq1_desc[14]", "enq1_desc[15]", "enq1_desc[16]", "enq1_desc[17]", "enq1_desc[18]", "enq1_desc[19]", "enq1_desc[20]", "enq1_desc[21]", "enq2_desc[0]", "enq2_desc[1]", "enq2_desc[2]", "enq2_desc[3]", "enq2_desc[4]", "enq2_desc[5]", "enq2_desc[6]", "enq2_desc[7]", "enq2_desc[8]", "enq2_desc[9]", "enq2_desc[10]", "enq2_desc[11]", "enq2_desc[12]", "enq2_desc[13]", "enq2_desc[14]", "enq2_desc[15]", "enq2_desc[16]", "enq2_desc[17]", "enq2_desc[18]", "enq2_desc[19]", "enq2_desc[20]", "enq2_desc[21]", "enq3_desc[0]", "enq3_desc[1]", "enq3_desc[2]", "enq3_desc[3]", "enq3_desc[4]", "enq3_desc[5]", "enq3_desc[6]", "enq3_desc[7]", "enq3_desc[8]", "enq3_desc[9]", "enq3_desc[10]", "enq3_desc[11]", "enq3_desc[12]", "enq3_desc[13]", "enq3_desc[14]", "enq3_desc[15]", "enq3_desc[16]", "enq3_desc[17]", "enq3_desc[18]", "enq3_desc[19]", "enq3_desc[20]", "enq3_desc[21]"]
reason = "descriptor bits [21:0] are unused in every kind of the descriptor format"

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 267.57
max = 267.57

[[goal]]
figure = "die_height_um"
min = 276.48
max = 276.48

# The released routed layout, which the ECO may only add to
[frozen]
start = "build/iller_pifo/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released database of release 1.4"

# Size of the ECO
# Each bank gets 64 multiplexers, 17 XORs and its select cells, and the
# multiplexers of read bits with little released slack stand beside their
# loads in copies, each read from a tap buffer at the write pin. The count
# is the one that the ECO script derives from the released slack, and only
# the 1 GHz top swaps cells of its multiplier paths to SLVT.
[[goal]]
figure = "cells_added"
max = 1030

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
max = 2800
