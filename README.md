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

The routed top (run 07): slices R0 and MX west of the spine, MY and R180
east, the monitor keep-outs in the die's corners, and the eight flow banks
in two columns against the spine's edges. The picture is made by
flow/picture.tcl from the routed DEF, and doc/images also holds the routed
slice.

## Targets and results

Each figure names the run that made it (runs/index.rst has the commit of
each run; `bench` is the sign-off testbench). The figures of both levels come
from their whole sign-off runs (run 08) at commits 3b155e5 (top) and
e06fad3 (slice). Later commits change the RTL only in comments and in the
enable of its assertions, which synthesis leaves out. The slice is signed
off (SIGNOFF PASS at e06fad3). The block
is not: the top's run fails on IR drop, DRC, the slew of one pin and the
levels check, and the items in signoff/pending are open.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | at least 3.2 G packets/s | 3.200 (fixed and rotating banks) | bench `test=workload` |
| Smallest rank to `deq` | within 10 cycles | 10 cycles below the boundary; 27 in the open case S6 | bench `test=review`; `make latency-check` |
| Refill to window | within 5 cycles | 3 cycles, asserted in the RTL at 5 | every bench run |
| Setup, SS, 1.25 ns, every mode | closed | slice +60.6 ps, top +78.5 ps | run 08 |
| Hold, FF, every mode | closed | slice +11.2 ps, top +7.6 ps | run 08 |
| Placed cells, all levels | about 122,000 | 104,741 (4 x 19,287 + 27,593) at placement, 14% short | `make targets-check` |
| SRAMs | 24 | 24 (16 x 256x64, 8 x 128x64) | run 08 |
| SLVT share | at most 28% of cells | slice 0.9%, top 5.9% at placement | runs 04, 03 |
| Slice outline | 3:2 at 54% | 89.316 x 134.460 um (1.505), 54.6% placed, 53.1% routed | runs 02, 06 |
| Monitor keep-out | 6% of the outline, NW corner, to M6 | 27 um square, 6.07% | run 02 |
| Channels | at most 12 um | 10.04 um vertical, 3.24 um horizontal | run 07 |
| Monitor bump site | within 5 um of keep-out centre | 2.57 to 2.59 um | run 07 |
| Scan chains | 22, at most 1,000 flops | slice 4 x 986, top 6 x 946; shift simulation passes | `make scan-check` |
| Static IR drop, slice share | 0.5% | 0.14% | run 06 |
| DRC | no class beyond a stock block's | slice clean; top 470 M4.W.3 and 42 V1.S.3 markers | run 08 |
| Static IR drop, top share | 1.9% | 2.44% VDD, 2.70% VSS, fed at the top's pins, not yet at the bumps | run 08 |
| Slice clock tree | 180 ps mean at SS, skew at most 25 ps | 164.6 ps, 12.3 ps | run 04 |
| Line and branch coverage | at least 90% | block 99.4% and 96.4%; slice 99.6% and 99.2% | CI `coverage`; run 06 |
| Mutants | 26 of 30 and 14 of 20 | block 27 and 19; slice 27 of 30 and 18 of 20 | bench, run 08 |

## Status

Closed: the interface specification, the plan and the design review table
(doc/); the reference model and a self-checking testbench of twelve runs that
all pass, with mutants and coverage within the bars; constraints for three
modes at both levels; synthesis, floorplan, power grid, scan swap and stitch,
placement, clock trees, routing and GDS of both levels, with the slice's LEF,
timing views and pin order file; the slice's whole sign-off (SIGNOFF PASS);
the top's timing in every mode and corner; the project's
own checks (scan shift through all 22 chains, four-state reset outputs, flat
timing across the hierarchy on placed netlists, SLVT share).

Open:

- The top's IR drop is over its share (2.44% and 2.70% against 1.9%), and
  the bump map is not yet the source of the IR run. The top's layout has
  DRC markers of two rules (M4 width at the test pins, V1 corner spacing in
  the spine), and one pin of its scan-enable tree is over its slew limit.
  All are in signoff/pending.
- The smallest rank of a slice waits in its bucket when smaller ranks of that
  bucket have already left (design review S6): 27 cycles against 10.
- Placed cells fall short of the planned 122,000 by 14%. The window depth,
  the plan's size lever, is bounded by the slice's four scan chains of 1,000
  flops, and logic is not added to reach a size (run 01).
- A flow in a bank that the lanes read in every cycle is not scrubbed while
  that lasts (design review S5).
- Flat timing runs on placed netlists only. RTL freeze is not declared.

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
| `make latency-check` | the open smallest-rank latency case (fails, see Status) |
| `make own-checks` | scan shift, four-state reset, flat timing and cell targets |
| `make -k signoff` | both levels to GDS, the sign-off command on each, and the own checks |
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
| scripts/ | layout check, bump map, clock report, pin order, SRAM view copies |
| checks/ | the project's own sign-off checks |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| tools/ | everything specific to the project's tools |
| doc/ | interface, plan, design review |
| runs/ | table of runs and a record of each |
| tests/cases/ | inputs that the project's own checks use |
