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

The routed top of the release run: slices R0 and MX west of the spine, MY
and R180 east, the monitor keep-outs in the die's corners, and the eight flow
banks in two columns against the spine's edges. `make doc-images` draws it
with flow/picture.tcl, and doc/images also holds the routed slice and the
drop maps of both rails.

## Release 1.1

Release 1.1 is commit 23d2632. Its figures come from run 23, one `make -k
signoff SIGNOFF_FLAGS=--record` and one `make handoff` from a clean checkout
of that commit (runs/23-release-1-1.rst). It keeps the design of release 1.0
(commit c70a9e5): the rebuild gave run 20's layouts, netlists and views byte
for byte and every sign-off figure of run 20 again. What changed is the
project's cell-count check, which now holds the count in a band around the
specification's estimate (run 22). Three rules for the latency case of
design review S12 were tried (run 21). Each met it in that case and missed
elsewhere, and none fits the released slice, so no ECO was made. Later
commits add documents, run records and one own check, the bench on both
routed netlists together, which passed on the release's netlists (run 24).

The slice is signed off: SIGNOFF PASS. The block is not. The top's run is
SIGNOFF OPEN, with every check passing but DRC, which is open as a fault of
the sign-off command (signoff/pending), tried again in run 23 with the same
result. One of the project's own checks fails and is listed there too: the
latency case of design review S12, a known limitation. The release runs of
the sign-off command (`--release`) gave SIGNOFF PASS for the slice (28
checks) and SIGNOFF FAIL for the top, which cannot pass while its DRC row
stands. Release 1.0 stays buildable from its commit.

## Targets and results

Each figure names the run that made it (runs/index.rst gives each run's
commit; `bench` is the sign-off testbench). Run 23 is the release run of
release 1.1, and it gave every figure of run 20, the release run of 1.0.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 3.2 G packets/s | 3.200 with fixed and with rotating banks over 2,000 cycles each; over 16,384 cycles across forced scrub visits 3.1999 fixed (2 transfers lost) and 3.200 rotating | bench `test=workload`, run 23 |
| Smallest rank to `deq` | within 10 cycles | 10 in the bench's cases, S8 included; 47 behind a front part in any order of a bucket that became the lowest (S12); three rules tried, none fits the released slice (run 21) | bench `test=review`, `make review-check`, run 23 |
| Refill to window | within 5 cycles | 3 cycles, asserted in the RTL at 5 | every bench run, run 23 |
| Idle flow behind a busy bank | tag from V | bank 0 busy for 157,733 cycles while V moves 4.29 x 10^9, tag correct | bench `test=idle_flow`, run 23 |
| Setup, SS, 1.25 ns, every mode | closed | slice +64.6 ps, top +65.9 ps | run 23 |
| Hold, FF, every mode | closed | slice +11.4 ps, top +7.3 ps | run 23 |
| Flat timing, both levels linked | closed | setup +50.0 ps, hold +7.5 ps, three modes | `make flat-timing`, run 23 |
| Placed cells, all levels | about 122,000 | 121,691 (4 x 22,437 + 31,943), 0.3% under the estimate, within the check's band of 118,096 to 125,904 (run 22) | `make targets-check`, run 23 |
| SRAMs | 24 | 24 (16 x 256x64, 8 x 128x64) | run 23 |
| SLVT share | at most 28% of cells | slice 0.6%, top 3.9% | run 23 |
| Slice outline | 3:2 at 54% | 90.72 x 136.08 um (1.500), 55.0% placed | run 23 |
| Monitor keep-out | 6% of the outline, NW corner, to M6 | 27.54 um square, 6.14% | run 23 |
| Channels | at most 12 um | 10.04 um vertical, 4.30 um horizontal | run 23 |
| Monitor bump site | within 5 um of keep-out centre | 4.46 um | run 23 |
| Scan chains | 22, at most 1,000 flops | slice 4 x at most 1,000, top 6 x 989 to 992; shift simulation passes | `make scan-check`, run 23 |
| Static IR drop, slice share | 0.5% | 0.196% VDD, 0.184% VSS | run 23 |
| Static IR drop, top share, fed at the bumps | 1.9% | 1.225% VDD, 1.122% VSS at the workload's 103.0 mW; worst bump cells B2_3 and B3_3 | run 23 |
| Static IR drop, both levels, at 1.25 x peak power | 3% a rail | 1.78% VDD, 1.63% VSS | run 23 |
| DRC | no class beyond a stock block's | slice clean in three draws; top M4.W.3 only (464, 610, 998 in three draws, 464 again in run 23), all on the SRAM pins inside the slices (tool fault) | runs 19, 20 and 23 |
| Clock trees | slice 180 ps, top 350 ps mean at SS, skew at most 25 ps | slice 167.4 ps and 12.8 ps, top 310.4 ps and 21.3 ps | run 23 |
| Line and branch coverage | at least 90% | block 99.6% and 96.7%; slice 100% and 99.3% | run 23 |
| Mutants | 85% of all, 70% of control | block 28 of 30, 18 of 20; slice 27 of 30, 19 of 20 | run 23 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bump map | 27 views, each read back | `make handoff`, run 23 |

## Status

Closed: the interface specification, the plan and the design review table
(doc/); the reference model and a self-checking testbench of twelve runs that
all pass, with mutants and coverage within the bars; constraints for three
modes at both levels; synthesis, floorplan, power grid, scan swap and stitch,
placement, clock trees, routing and GDS of both levels; the bump map and the
top's IR drop fed at the bumps; the slice's whole sign-off (SIGNOFF PASS);
the top's timing, IR drop, slew, LVS, levels, outline goals and every other
check but DRC; the project's own checks (scan shift through all 22 chains,
four-state reset outputs, flat timing on routed parasitics, SLVT shares, the
placed cell count within its band, the top's DRC markers on the slices' SRAM
pins); the hand-off views and their
check (`make handoff`); the integration notes. Design review S5 is fixed in
the RTL with 42-bit tags and forced scrub visits (run 18), and the review of
that fix found S14 to S17, which are fixed or stated. The top's hold and
slew repair buffers were traced to their causes and cut from 6,737 and
7,308 to 1,481 and 35 (run 17).

The memory BIST run of the testbench (`test=mbist`) passes on the routed
netlist of each level in the gate-level check of each level's sign-off (item
`final/test=mbist`, runs 20 and 23). The slice's sign-off runs it in the block's
testbench with the slice's netlist in all four slices and the top as RTL, and
the top's sign-off runs the top's netlist with each slice as its RTL. The
project's own check `make netlist-bench` runs all twelve bench runs, BIST
included, on both routed netlists together, and they pass on run 23's
netlists (run 24).

Open:

- The top's DRC: sign-off draws an SRAM that has no layout as its LEF pins
  only at the level that places it, so at the top the slice's via pads on
  the SRAMs' M4 supply pins stand alone (M4.W.3: 464 markers in runs 20 and
  23, 610 and 998 in the draws of run 19). This is a fault of the sign-off
  command, listed in signoff/pending, and the installed version gave the
  same markers when it was tried again (run 23). The project's check `make drc-nested` stands in
  for it: every marker lies on those pins, and the slice's own run, which
  draws them, is clean.
- Design review S12: a smallest rank above the boundary of a bucket that
  became the lowest with a front part in any order joins the bucket's tail,
  and reaches `deq` up to 47 cycles after its transfer, against 10 (`make
  review-check`, in signoff/pending). The smallest rank left in such a front
  part is not known without reading the SRAM, whose bucket is a queue read
  at its head. Three rules that keep it from write time for two buckets met
  10 cycles in this case, and each missed where a bucket became the lowest
  untracked (49 cycles) and in some random front parts. Each adds 120 to 153
  flops where the slice's scan chains have room for two, and 1.0 to 1.6
  points of utilization where the slice has 0.5 left, so none was built
  into the released slice (run 21). It is a known limitation.
- With fixed banks a forced scrub visit of a flow in a lane's busy bank
  costs that lane one transfer, 3.1999 G packets/s at worst (design review
  S17).
- The spill buffer holds 8 entries, but its ready falls at four held and at
  most three more can arrive, so 8 cannot be reached at the ports; the bench
  reaches six.
- Mutants that survive: those of run 16, each shown equal at the ports by a
  proof or a reachable-state argument, and the free scrub pointer held at
  flow 0, which forced visits make invisible at the ports (run 20).
- Placement regions along the data flow lengthened the top's wire by up to
  37% or failed global routing, so the top is placed without them (run 17).
- Timing through the SRAMs and banks, power and IR drop rest on the kit's
  typical-only SRAM views and are estimates.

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
| `make own-checks` | scan shift, four-state reset, flat timing, cell targets and the bench on both netlists together |
| `make -k signoff` | both levels to GDS, the sign-off command on each, the own checks and the review cases |
| `make handoff` | the hand-off views of both levels into build/handoff, each read back (`make handoff-check-case` shows the check failing on bad views) |
| `make ir-map`, `make ir-cells` | drop maps of the top's rails and the drop in each bump cell, from the last top run |
| `make cell-classes` | each level's cells by the step that put them in, at placement and final |
| `make synth-spread` | both levels synthesized again with one setting changed at a time, the counts behind the cell band |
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
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| scripts/ | layout check, bump map and feed points, drop per bump cell and drop maps, clock report, pin order, cell classes, hand-off check, SRAM view copies |
| checks/ | the project's own sign-off checks |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| tools/ | everything specific to the project's tools |
| doc/ | interface, plan, design review, integration notes, release notes |
| runs/ | table of runs and a record of each |
| tests/cases/ | inputs that the project's own checks use |
