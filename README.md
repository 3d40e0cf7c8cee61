# Iller-PIFO

Iller-PIFO is the sliding-window PIFO packet scheduler of the switch traffic
manager, in ASAP7 at 800 MHz. Four ingress pipes hand it 64-bit descriptors.
A rank computer per pipe gives each packet a weighted fair-queuing finish tag
from its flow's state (1,024 flows in eight two-port banks), and a crossbar
passes the tagged entry to one of four scheduler slices. Each slice keeps its
smallest ranks in a sorted window of flip-flops, backs it with 16 rank buckets
in four SRAMs, and offers one entry per cycle on its dequeue port, so the
block schedules 3.2 G packets/s. The top level is `iller_pifo`, and the slice
`pifo_slice` is a hardened partition placed four times.

<img src="doc/images/iller_pifo_final.png" width="320" alt="Routed top level: four slices around the spine">

The routed top (run 15): slices R0 and MX west of the spine, MY and R180
east, the monitor keep-outs in the die's corners, and the eight flow banks
in two columns against the spine's edges. `make doc-images` makes the
picture with flow/picture.tcl from the routed DEF, and doc/images also holds
the routed slice.

## Targets and results

Each figure names the run that made it (runs/index.rst has the commit of
each run; `bench` is the sign-off testbench). The figures of both levels come
from one `make signoff` (run 15) at commit a802cd1, in which both levels'
whole sign-off ran in one folder. Later commits change documents, run
records and the testbench, whose probe and order cases now share their
setup and ending tasks. Those runs print the same lines as in run 15, and
`make bench` passed on the final commit. The slice is signed off (SIGNOFF PASS). The block is not: the
top's run is SIGNOFF OPEN, with its DRC open as a fault of the sign-off
command (signoff/pending), and one latency case of the specification fails
as a known limitation (`make review-check`, design review S12).

The RTL is frozen at commit a802cd1 (its last change is commit 6e11973).
doc/plan.rst gives the rule and what stays open.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | at least 3.2 G packets/s | 3.200 (fixed and rotating banks) | bench `test=workload`, run 15 |
| Smallest rank to `deq` | within 10 cycles | 10 in the bench's cases, S8 included; 47 behind a front part in any order of a bucket that became the lowest (S12) | bench `test=review`, run 15; `make review-check` |
| Refill to window | within 5 cycles | 3 cycles, asserted in the RTL at 5 | every bench run, run 15 |
| Setup, SS, 1.25 ns, every mode | closed | slice +64.6 ps, top +62.0 ps | run 15 |
| Hold, FF, every mode | closed | slice +11.4 ps, top +8.6 ps | run 15 |
| Flat timing, both levels linked | closed | setup +50.0 ps, hold +9.7 ps, three modes | `make flat-timing`, run 15 |
| Placed cells, all levels | about 122,000 | 131,885 (4 x 22,437 + 42,137) routed | `make targets-check`, run 15 |
| SRAMs | 24 | 24 (16 x 256x64, 8 x 128x64) | run 15 |
| SLVT share | at most 28% of cells | slice 0.6%, top 4.9% | run 15 |
| Slice outline | 3:2 at 54% | 90.72 x 136.08 um (1.500), 55.0% placed | run 15 |
| Monitor keep-out | 6% of the outline, NW corner, to M6 | 27.54 um square, 6.14% | run 15 |
| Channels | at most 12 um | 10.04 um vertical, 4.32 um horizontal | run 15 |
| Monitor bump site | within 5 um of keep-out centre | 4.46 um | run 15 |
| Scan chains | 22, at most 1,000 flops | slice 4 x at most 1,000, top 6 x at most 946; shift simulation passes | `make scan-check`, run 15 |
| Static IR drop, slice share | 0.5% | 0.195% | run 15 |
| Static IR drop, top share, fed at the bumps | 1.9% | 1.214% VDD, 1.119% VSS at the workload run's 101 mW; worst bump cell B2_3 | run 15 |
| Static IR drop, both levels, at 1.25 x peak power | 3% a rail | 1.76% (1.25 x (1.214% + 0.195%)) | run 15 |
| DRC | no class beyond a stock block's | slice clean; top 464 M4.W.3, all on the SRAM pins inside the slices (tool fault) | run 15 |
| Slice clock tree | 180 ps mean at SS, skew at most 25 ps | 167.4 ps, 12.8 ps | run 15 |
| Line and branch coverage | at least 90% | block 99.6% and 96.6%; slice 100% and 99.3% | run 15 |
| Mutants | 85% of all, 70% of control | block 28 of 30, 19 of 20; slice 26 of 30, 19 of 20 | run 15 |

## Status

Closed: the interface specification, the plan and the design review table
(doc/); the reference model and a self-checking testbench of twelve runs that
all pass, with mutants and coverage within the bars; constraints for three
modes at both levels; synthesis, floorplan, power grid, scan swap and stitch,
placement, clock trees, routing and GDS of both levels, with the slice's LEF,
timing views per corner and pin order file; the bump map and the top's IR
drop fed at the bumps; the slice's whole sign-off (SIGNOFF PASS); the top's
timing, IR drop, slew, LVS, levels, outline goals and every other check but
DRC; the project's own checks (scan shift through all 22 chains, four-state
reset outputs, flat timing on routed parasitics, cell and SLVT targets, the
top's DRC markers on the slices' SRAM pins), all run by `make signoff`; RTL
freeze. The RTL has the changes of design review S6 (boundary tracking), S7
(spill put-back) and S8 (sorted front part), and the interface settles the
rules of S9 to S11 and S13 as the RTL builds them, each with a directed test
in `make review-check`.

Open:

- The top's DRC: sign-off draws an SRAM that has no layout as its LEF pins
  only at the level that places it, so at the top the slice's via pads on
  the SRAMs' M4 supply pins stand alone (464 markers of M4.W.3, again in
  run 15). This is a fault of the sign-off command, listed in
  signoff/pending. The project's check `make drc-nested` stands in for it:
  every marker lies on those pins, and the slice's own run, which draws
  them, is clean.
- Design review S12: a smallest rank above the boundary of a bucket that
  became the lowest with a front part in any order joins the bucket's tail,
  and reaches `deq` up to 47 cycles after its transfer, against 10 (`make
  review-check`, in signoff/pending). The slice follows the order of the
  lowest bucket only, and following all 16 would take more flops than its
  scan chains hold. It is a known limitation of the frozen RTL.
- A flow in a bank that the lanes read in every cycle is not scrubbed while
  that lasts (design review S5).
- Mutants that survive (run 15, the same as run 12): the clock gates' test
  enable, the slice's BIST flag, the reset of the spill put-back's restore
  flag, and four spill-buffer and refill terms. Run 12's record says why no
  port-level test sees each. The bench now holds four entries in the spill
  buffer and puts back a refill taken from a write (`make order-check`), but
  never fills the buffer beyond four.
- The top's placement does not gather the lanes north or the crossbar south,
  and its 6,737 hold buffers and 7,308 slew repair buffers make up a third of
  its cells (run 15). About four in five of the pins that the hold buffers
  feed are scan-in pins of its chains, which are stitched by location
  before the clock tree is built.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
testbench and mutants, takes the slice through synthesis and placement with
the flow's checks and the floorplan and scan check, proves the placed slice
and the synthesized top equal to the RTL, and runs the early sign-off of both
levels.

| Command | What it does |
|---|---|
| `make` | synthesis, placement, checks, equivalence and early runs of both levels |
| `make bench` | the testbench, through the sign-off command |
| `make latency-check`, `make order-check` | the S6 latency case, and the S7 spill-order sweeps with their spill buffer reach counts |
| `make review-check` | the design-review cases S8 to S13 (fails on S12, see Status) |
| `make own-checks` | scan shift, four-state reset, flat timing and cell targets |
| `make -k signoff` | both levels to GDS, the sign-off command on each, the own checks and the review cases |
| `make bump-sources` | the top's sign-off feed points from the floorplan's bump map |
| `make pifo_slice-place`, `make iller_pifo-place` | a level's floorplan and placement |

Every stage writes under build/, which should be a link to a folder outside
the checkout. Stages are redone when the content of their inputs changes.

The project needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
tools/README.rst, OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| macros/ | simulation models of the two SRAMs, with their LEF pins |
| model/, tb/ | reference model and testbench |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, power grid, scan, placement and ECO scripts |
| scripts/ | layout check, bump map and feed points, drop per bump cell, clock report, pin order, SRAM view copies |
| checks/ | the project's own sign-off checks |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| tools/ | everything specific to the project's tools |
| doc/ | interface, plan, design review |
| runs/ | table of runs and a record of each |
| tests/cases/ | inputs that the project's own checks use |
