# Iller-PIFO

Iller-PIFO is the sliding-window PIFO packet scheduler of the switch traffic
manager, in ASAP7. Four ingress pipes hand it 64-bit descriptors. A rank
computer per pipe gives each packet a weighted fair-queuing finish tag from
its flow's state (1,024 flows in eight two-port banks), and a crossbar passes
the tagged entry to one of four scheduler slices. Each slice keeps its
smallest ranks in a sorted window of flip-flops, backs it with 16 rank
buckets in four SRAMs, and offers up to one entry per cycle on its dequeue
port.
The top level is `iller_pifo`, and the slice `pifo_slice` is a hardened
partition placed four times.

The block comes in two speed grades from the same RTL and the same
footprint: 800 MHz (3.2 G packets/s), and 1 GHz (4.0 G packets/s), whose
levels build as `pifo_slice_1ghz` and `iller_pifo_1ghz` and keep the cell
names `pifo_slice` and `iller_pifo`, so that a chip can take either grade
into the same place.

<img src="doc/images/iller_pifo_final.png" width="320" alt="Routed top level: four slices around the spine">

The routed 800 MHz top of the release run: slices R0 and MX west of the
spine, MY and R180 east, the monitor keep-outs in the die's corners, and the
eight flow banks in two columns against the spine's edges. The 1 GHz grade's
picture is doc/images/iller_pifo_1ghz_final.png. `make doc-images` draws
them with flow/picture.tcl, and doc/images also holds the routed slices and
the drop maps of both rails at both grades (`make ir-map`).

## Release 1.6

Release 1.6 is commit 2236c36, and its figures come from run 38, a `make -k
signoff SIGNOFF_FLAGS=--record` of both grades from a clean checkout
(runs/38-block-repair.rst), and from runs 39 and 40 on the same build. Later
commits change no RTL, design constraint or layout script: they correct the
interface's tail-drop count and the flat timing check's tight-clock case,
run CI in two lanes, state the order in which the drop notices of several
slices are taken and check it in the bench (run 41), and add records.
Release 1.6 repairs the block and lays out both levels of both grades once
more:

- The enqueue lanes take no request while a slice write waits for its
  answer, and slice writes are sent in the order of their transfers. A
  descriptor taken in the cycle after a width write's transfer had been
  tagged with the old width yet reached the slice after the write (design
  review S3). The config run of the bench now holds such a packet, and two
  writes of consecutive cycles, to the interface's outcomes.
- Every layout stage that reads a level's constraints now has them, and
  every file that they source, among its stamped inputs, so a change to a
  mode or grade file alone redoes placement, the clock tree and routing.
- Both grades place the top's pins from flow/iller_pifo/pins.txt, the
  shapes of release 1.4, because the pin placer moved 455 of the 608 pins
  with the repaired netlist. The block keeps release 1.5's footprint.
- The review run measures design review S12 from the ports (cases S12A to
  S12C). A smallest rank behind a whole bucket that became the lowest
  reaches `deq` after up to 74 cycles, and 138 at watermark 2, against 10.
  S12 stays a known limitation (Status).

The SRAM test bypass of release 1.5 is made again as the ECO on these
layouts. A layout with the bypass in the RTL placed the slice at 55.5%,
over the plan's 54% within 1.5 points, so the bypass stays an ECO.

In run 38 each grade's ECO targets ran in a second make beside the first.
The slices' RTL is unchanged, and every figure that their sign-off records,
and their ECO's, came out as in run 37. Both slices and both ECO'd slices
are SIGNOFF PASS. Both tops are SIGNOFF OPEN with DRC open alone, the
same 464 M4.W.3 markers on the slices' SRAM pins as before, which `make
drc-nested` finds all on those pins. Both ECO'd tops are SIGNOFF FAIL, each
on one goal of the ECO's size, with DRC open as at the tops: at 800 MHz the
ECO added 1,063 cells against a goal of 1,030, and at 1 GHz it rerouted
3,068 nets against 2,900. Those goals were set from release 1.5's ECO on
release 1.4's layouts, and the same script gave these counts on release
1.6's. The goals stand as they are, and signoff/pending lists both misses. The own checks pass at both grades, on
the tops and on the ECO'd levels, the 1 GHz footprint included, and `make
-k` ended on `review-check` (S12) and the ECO'd tops' sign-off. The bench's
runs pass at eight more seeds at both periods (304 runs), and `make handoff`
wrote and read back 27 views of each grade before and after the ECO, the
ECO'd footprint equal to the released one.

Run 39 ran on the same layouts what run 38 had left out
(runs/39-release-1-6-checks.rst). The release runs of the sign-off command
(`--release`) pass both slices and both ECO'd slices, and fail both tops on
the DRC tool row alone, since a release run allows nothing open. The ECO'd
tops fail on DRC and on the one size goal that each misses. The SRAM pin
slack table passes at both grades, its least figure +10.0 ps through the 1
GHz top's bank read pins after the ECO. The off-chain faults are as before
(90 of 136 seen). Every bad-input case of the own checks fails its check at
both grades, after commit 2f12089 made the flat timing check's tight-clock
case shorten each grade's own clock, where at 1 GHz it had lengthened it.

| Figure | 800 MHz | 800 MHz, ECO'd | 1 GHz | 1 GHz, ECO'd | Run |
|---|---|---|---|---|---|
| Sign-off, slice | PASS | PASS | PASS | PASS | 38 |
| Sign-off, top | OPEN on DRC | FAIL on the ECO's cell goal, OPEN on DRC | OPEN on DRC | FAIL on the ECO's rerouted-net goal, OPEN on DRC | 38 |
| Release runs (`--release`), slice and top | PASS, FAIL on DRC | PASS, FAIL on DRC and the cell goal | PASS, FAIL on DRC | PASS, FAIL on DRC and the rerouted-net goal | 39 |
| Setup, SS, slice and top | +64.6, +63.8 ps | +64.8, +30.8 ps | +60.6, +25.3 ps | +60.7, +14.7 ps | 38 |
| Hold, FF, slice and top | +11.4, +8.7 ps | +11.4, +8.7 ps | +9.6, +8.0 ps | +9.6, +7.9 ps | 38 |
| Flat timing, setup and hold | +50.0, +8.9 ps | +26.1, +9.0 ps | +0.4, +9.5 ps | +11.2, +9.2 ps | 38 |
| Cells added by the ECO, slice and top | \- | 333, 1,063 | \- | 333, 1,128 | 38 |
| Placed cells, all levels | 122,035 (4 x 22,437 + 32,287) | 124,430 (4 x 22,770 + 33,350) | 123,874 (4 x 22,772 + 32,786) | 126,334 (4 x 23,105 + 33,914) | 38 |
| SLVT share, slice and top | 0.6%, 5.2% | 0.6%, 5.0% | 5.1%, 10.4% | 5.0%, 10.0% | 38 |
| Power, slice and top | 17.24, 103.9 mW | 17.32, 104.6 mW | 21.77, 130.9 mW | 21.87, 131.7 mW | 38 |
| Static IR drop, top share (VDD) | 1.230% | 1.237% | 1.539% | 1.548% | 38 |
| Smallest rank to `deq`, S12 cases | 74 cycles behind a whole bucket, 138 at watermark 2 | the same | the same | the same | 38 |
| Least slack through an SRAM or bank pin, setup and hold | +70.4, +10.2 ps | +30.6, +14.0 ps | +44.4, +11.5 ps | +10.0, +14.3 ps | 39 |
| Cells behind the read pins controlled from scan, slice and top | 0 of 422, 0 of 3,540 | 678 of 678, 4,235 of 4,235 | 0 of 397, 0 of 3,518 | 653 of 653, 4,260 of 4,260 | 39 |
| Cells in front of the SRAM pins observed in capture, slice and top | 2,815 of 5,040, 2,672 of 5,258 | 5,039, 4,853 | 2,747 of 5,078, 2,851 of 5,407 | 5,077, 5,001 | 39 |

## Release 1.5

Release 1.5 is commit d2147be, and its release run (run 37) is from a
clean checkout of commit c430733, which adds records, documents, one
check's refactoring and one picture rule, and changes no result. Release
1.5 adds a test-mode bypass to every SRAM and flow bank, made as a
functional ECO on release 1.4's routed layouts at both grades (doc/plan.rst,
section SRAM test bypass). While
`test_mode` is high each wrapper reads back its SRAM's write data with the
enable, address and mask-select pins folded in by XOR, so that one capture
controls the logic behind the read data and observes the logic in front of
the pins. With `test_mode` low the block is release 1.4 in function and at
its ports, and its footprint, pins, LEF and bump map are release 1.4's.
BIST must run with `test_mode` low.

The RTL change is a patch (eco/sram_bypass.patch) that make applies to a
copy. The ECO script (`make sram-bypass`) inserts 333 cells in each slice,
1,030 at the 800 MHz top and 1,142 at the 1 GHz top, moves and removes no
released cell, and reroutes the nets that it touched. A read bit keeps one
multiplexer at its SRAM's edge where its released slack allowed, and gets a
copy beside each group of its loads where it did not. Only the 1 GHz top
swaps cells to SLVT, 16 on its multiplier paths from the banks. Each ECO'd
level has its own sign-off configuration (signoff/*_sram_bypass.toml) with
the locked limits, a `[frozen]` table against the released DEF and goals on
the ECO's size. Its figures come from runs 35 and 36 (runs/), and run 37
gave them again from a clean checkout.
doc/images/pifo_slice_sram_bypass.png and iller_pifo_sram_bypass.png show the
ECO'd slice and top with their added cells in red, the top as release 1.6
made it (run 38).

Both ECO'd slices are SIGNOFF PASS. Both ECO'd tops are SIGNOFF OPEN with 29
checks passing and DRC open on the same 464 M4.W.3 markers on the slices'
SRAM pins as release 1.4 (the sign-off command's fault, signoff/pending),
and `make drc-nested-sram-bypass` finds every marker on those pins. Design
review S12 stays open, so the block is not signed off. The scan capture
check passes on the ECO'd netlists with no SRAM mask: every one of the
21,941 chain flops is compared in all 128 patterns, and the check fails on a
tied bypass select and on a removed fold. The bench's twelve runs, BIST
included, pass on both ECO'd netlists together at both grades. Every read
path and SRAM-input path keeps positive slack at both corners of both
grades. The least is on the 1 GHz top's read paths from the banks into the
lanes' multipliers: +1.2 ps in sign-off, whose worst path in release 1.4 had
+11.2 ps, and +1.8 ps through the worst bank read pin in `make
sram-bypass-paths` (release 1.4: +28.6 ps).

Run 37 is the release run: from a clean checkout, `make -k signoff
SIGNOFF_FLAGS=--record` of both grades (its two grade targets side by
side), which built release 1.4 from committed files, signed it off with its
own checks, made the ECO and signed that off with its own checks; one `make
handoff` of both releases; and the `--release` runs of all eight
configurations, each with its own `--out`. Release 1.4 rebuilt as in run
34 and release 1.5 as in run 36: every synthesized netlist and every final
and ECO'd DEF, netlist and SPEF byte for byte, every GDS equal by KLayout's
`strmcmp`, and the hand-off views of both releases too, and every figure
that sign-off records came out unchanged. The release runs gave SIGNOFF
PASS for all four slices (29 checks for release 1.4's, 30 for the ECO'd)
and SIGNOFF FAIL for all four tops on their DRC rows alone, with every
record check passing; `make -k` ended on `review-check` (S12) alone at each
grade.

| Figure | 800 MHz, 1.4 | 800 MHz, 1.5 | 1 GHz, 1.4 | 1 GHz, 1.5 | Run |
|---|---|---|---|---|---|
| Sign-off, slice | PASS | PASS | PASS | PASS | 34, 36, 37 |
| Sign-off, top | OPEN on DRC | OPEN on DRC | OPEN on DRC | OPEN on DRC | 34, 36, 37 |
| Setup, SS, slice and top | +64.6, +65.9 ps | +64.8, +62.9 ps | +60.6, +11.2 ps | +60.7, +1.2 ps | 34, 36, 37 |
| Hold, FF, slice and top | +11.4, +7.3 ps | +11.4, +7.4 ps | +9.6, +9.0 ps | +9.6, +9.1 ps | 34, 36, 37 |
| Flat timing, setup and hold | +50.0, +7.5 ps | +50.1, +7.6 ps | +20.0, +7.5 ps | +4.6, +5.6 ps | 34, 36, 37 |
| Cells added by the ECO, slice and top | \- | 333, 1,030 | \- | 333, 1,142 | 36, 37 |
| Placed cells, all levels | 121,691 | 124,053, inside the band | 123,813 | 126,287, reported | 34, 36, 37 |
| SLVT share, slice and top | 0.6%, 3.9% | 0.6%, 3.7% | 5.1%, 15.1% | 5.0%, 14.6% | 34, 36, 37 |
| Scan flops never masked in capture | 98.4%, 88.5% | 100%, 100% | the same as 800 MHz | 100%, 100% | 31, 36, 37 |
| Cells behind the read pins controlled from scan, slice and top | 0 of 422, 0 of 3,424 | 678 of 678, 4,102 of 4,102 | 0 of 397, 0 of 3,430 | 653 of 653, 4,189 of 4,189 | 36, 37 |
| Cells in front of the SRAM pins observed in capture, slice and top | 2,815 of 5,040, 2,676 of 5,286 | 5,039, 4,880 | 2,747 of 5,078, 2,793 of 5,363 | 5,077, 4,955 | 36, 37 |
| Power, slice and top | 17.24, 103.6 mW | 17.32, 104.2 mW | 21.77, 131.0 mW | 21.87, 131.9 mW | 34, 36, 37 |
| Static IR drop, top share (VDD) | 1.231% | 1.237% | 1.538% | 1.547% | 34, 36, 37 |
| Hand-off views, read back | 27 | 27, footprint equal to 1.4 | 27 | 27, footprint equal to 1.4 | 34, 36, 37 |

## Release 1.4

Release 1.4 is commit da2410c. Its figures come from run 34, one `make -k
signoff SIGNOFF_FLAGS=--record` of both grades, one `make handoff` and the
`--release` runs of all four configurations, from a clean checkout of that
commit (runs/34-release-1-4.rst). Later commits add records and documents,
`make off-chain-faults` (run 33), and a fourth bad input of the capture
check, `test_mode` held low where the slice forms its clock gates' test
enable.

The release simulates scan capture. `make scan-capture`, one of the own
checks, loads 128 random patterns into all 22 chains of both routed
netlists, captures once with `test_mode` high and random data inputs, and
compares every unloaded bit and every output of the capture cycle with the
RTL clocked once from the same register values. Every chain flop maps to one
register bit of the RTL. It passes at both grades with no mismatch. The
flops that capture SRAM read data, 62 in each slice and 687 at the top, may
unload x and are listed with that cause, which the check confirms (run 31).
The check fails on a netlist with one clock gate's test enable tied low, on
one with `test_mode` held low in the slice, on one with an inverter in front
of a flop, and on a false mask. The 3,692
cells between the SRAMs' read data and functional flops are tested by
neither scan nor BIST (run 31, and the integration notes, section Scan). Scan does not
reach the TAP's 66 flops and the reset synchronizer's two, and the bench's
reset and TAP runs see 90 of the 136 stuck-at faults on them (run 33). The
bench's runs pass at eight more seeds at both periods, 304 runs (run 32).
The RTL is that of release 1.3, and so are the layouts of both grades: the
DEF, netlists, parasitics and hand-off views byte for byte, and the GDS
equal but for their date stamps.

Each slice is signed off (SIGNOFF PASS). Each top is SIGNOFF OPEN, with
every check passing but DRC, which is open as a fault of the sign-off
command (signoff/pending) and gave the same 464 markers when it was tried
again in run 34. One of the project's own checks fails at both grades, the
latency case of design review S12, a known limitation. The block is
therefore not signed off. The release runs (`--release`) gave SIGNOFF PASS
for both slices (28 checks) and SIGNOFF FAIL for both tops, on their DRC
rows alone.

## Release 1.3

Release 1.3 is commit c7d3905 (figures from run 30). It mended the
testbench's workload run, whose rotating lanes had taken their banks from
the bench's cycle count, so that the run passes at all eight start offsets
at every period from 0.8 to 1.5 ns (run 29), and it measured the 1 GHz
grade's bench, gate-level simulation, coverage, mutants, power, IR drop and
throughput goal in sign-off.

## Release 1.2

Release 1.2 is commit 5df484e (figures from run 28). It added the 1 GHz
speed grade beside the 800 MHz grade, built from the release RTL with
synthesis settings of its own and the 800 MHz grade's pins, and left it
open on the workload run of the bench of that time (run 27).

## Release 1.1 and earlier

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
commit; `bench` is the sign-off testbench). Run 38 is the release run of
release 1.6 from a clean checkout. It laid out both levels of both grades
from the repaired RTL, and its figures below are those of the layouts
before the SRAM test bypass ECO, whose figures stand in the section on
release 1.6 above. A figure from an earlier run names it.

| Target | Required | 800 MHz grade | 1 GHz grade | Run |
|---|---|---|---|---|
| Throughput, peak workload | 3.2 and 4.0 G packets/s | 3.200 with fixed and with rotating banks over 2,000 cycles each; over 16,384 cycles across forced scrub visits 3.1999 fixed (2 transfers lost) and 3.200 rotating | 4.000 with fixed and with rotating banks over 2,000 cycles each; across forced visits 3.99988 fixed (2 lost) and 4.000 rotating; all eight start offsets pass | bench `test=workload`, `make workload-offsets`, run 38 |
| Smallest rank to `deq` | within 10 cycles | 10 in the bench's cases, S8 included; behind a front part in any order of a bucket that became the lowest (S12) 74 cycles with a whole bucket ahead, 138 at watermark 2, and 54 with 63 entries behind its smallest rank; three rules tried, none fits the released slice (run 21) | the same cycles | bench `test=review`, `make review-check`, run 38 |
| Refill to window | within 5 cycles | 3 cycles, asserted in the RTL at 5 | the same | every bench run, run 38 |
| Idle flow behind a busy bank | tag from V | bank 0 busy for 157,733 cycles while V moves 4.29 x 10^9, tag correct | the same | bench `test=idle_flow`, run 38 |
| Setup, SS, every mode | closed at 1.25 and 1.0 ns | slice +64.6 ps, top +63.8 ps | slice +60.6 ps, top +25.3 ps | run 38 |
| Hold, FF, every mode | closed | slice +11.4 ps, top +8.7 ps | slice +9.6 ps, top +8.0 ps | run 38 |
| Flat timing, both levels linked | closed | setup +50.0 ps, hold +8.9 ps, three modes | setup +0.4 ps, hold +9.5 ps, three modes | `make flat-timing`, run 38 |
| Placed cells, all levels | about 122,000 | 122,035 (4 x 22,437 + 32,287), on the estimate, within the check's band of 118,096 to 125,904 (run 22) | 123,874 (4 x 22,772 + 32,786), reported beside the band; under the ceilings of 52,000 a slice and 36,000 at the top | `make targets-check`, run 38 |
| SRAMs | 24 | 24 (16 x 256x64, 8 x 128x64) | 24 | run 38 |
| SLVT share | at most 28% of cells | slice 0.6%, top 5.2% | slice 5.1%, top 10.4% | run 38 |
| Slice outline | 3:2 at 54%; at 1 GHz the 800 MHz outline | 90.72 x 136.08 um (1.500), 55.0% placed | the same outline, 55.2% placed (reported) | runs 34 and 38 |
| Footprint | the 1 GHz grade drops in for the 800 MHz one | \- | outlines, keep-outs, all pins and their order, SRAMs, banks, slices and bump map equal | `make footprint-check`, run 38 |
| Monitor keep-out | 6% of the outline, NW corner, to M6 | 27.54 um square, 6.14% | the same | run 38 |
| Channels | at most 12 um | 10.04 um vertical, 4.30 um horizontal | the same | run 38 |
| Monitor bump site | within 5 um of keep-out centre | 4.46 um | the same | run 38 |
| Scan chains | 22, at most 1,000 flops | slice 4 x at most 1,000, top 6 x 992 to 993; shift simulation passes | the same chains; shift simulation passes | `make scan-check`, run 38 |
| Scan capture | full scan, test mode through every chain | 128 random patterns through all 22 chains, no mismatch with the RTL; 98.4% of the slices' and 88.5% of the top's scan flops never masked, the rest capture SRAM read data | the same figures, no mismatch | `make scan-capture`, run 38 |
| Static IR drop, slice share | 0.5% | 0.196% VDD, 0.184% VSS at 17.24 mW | 0.241% VDD, 0.225% VSS at 21.77 mW | run 38 |
| Static IR drop, top share, fed at the bumps | 1.9% | 1.230% VDD, 1.131% VSS at the workload's 103.9 mW; worst bump cell B2_3 | 1.539% VDD, 1.412% VSS at 130.9 mW; worst bump cell B2_3 | run 38 |
| Static IR drop, both levels, at 1.25 x peak power | 3% a rail | 1.78% VDD, 1.64% VSS | 2.23% VDD, 2.05% VSS | run 38 |
| DRC | no class beyond a stock block's | slice clean in three draws; top M4.W.3 only (464, 610, 998 in three draws, 464 again in runs 23, 28, 30, 34, 38, 39 and 40), all on the SRAM pins inside the slices (tool fault) | slice clean; top the same 464 M4.W.3 on the SRAM pins (tool fault) | runs 19, 20, 23, 28, 30, 34, 38, 39 and 40 |
| Clock trees | slice 180 ps, top 350 ps mean at SS, skew at most 25 ps | slice 167.4 ps and 12.8 ps, top 310.4 ps and 21.3 ps on release 1.4's layout; run 38's tops pass sign-off's clock checks | slice 164.4 ps and 13.9 ps, top 324.5 ps and 19.3 ps on release 1.4's layout | runs 34 and 38 |
| Line and branch coverage | at least 90% | block 99.6% and 96.7%; slice 100% and 99.3% | the same | run 38 |
| Mutants | 85% of all, 70% of control | block 27 of 30, 18 of 20; slice 27 of 30, 19 of 20 | the same | run 38 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bump map | 27 views, each read back, before and after the ECO, the ECO'd footprint equal | the same | `make handoff`, run 38 |

Power and IR drop rest on the kit's typical-only SRAM views and on SRAM
power counted at a fixed figure (2.5 mW at 800 MHz, 3.125 mW at 1 GHz), so
they are estimates.

## Status

Closed: the interface specification, the plan and the design review table
(doc/); the reference model and a self-checking testbench of twelve runs that
all pass at both grades, with mutants and coverage within the bars, whose
workload run passes at every start offset (run 29), and whose runs pass at
eight more seeds at both periods (run 32); constraints for three
modes at both levels; synthesis, floorplan, power grid, scan swap and stitch,
placement, clock trees, routing and GDS of both levels; the bump map and the
top's IR drop fed at the bumps; the whole sign-off of both slices (SIGNOFF
PASS at 800 MHz and at 1 GHz); both tops' timing, IR drop, power, slew, LVS,
levels, throughput and outline goals and every other check but DRC; the
project's own checks at both grades (scan shift through all 22 chains,
scan capture against the RTL, four-state reset outputs, flat timing on
routed parasitics, SLVT shares, the placed cell count, the bench on both routed netlists together, the drop in
each bump cell, the top's DRC markers on the slices' SRAM pins, and at 1 GHz
the footprint); the hand-off views and their check (`make handoff`); the
integration notes; and the 1 GHz speed grade of both levels (runs 25 to 30),
with its period in one constraint file, its own configurations and
settings, and the 800 MHz grade's footprint and pins. Design review S5 is
fixed in the RTL with 42-bit tags and forced scrub visits (run 18), and the
review of that fix found S14 to S17, which are fixed or stated. The top's
hold and slew repair buffers were traced to their causes and cut from 6,737
and 7,308 to 1,481 and 35 (run 17). Since run 41 the overload run also
requires the notices of the dropping slices to take turns on the drop port,
the order that the interface now states. The check fails on a notice pointer
held at each load (`make drop-turns-case`). It has run on the RTL in CI and
in `make bench-seeds` at both periods, but not yet in a whole sign-off or on
the netlists.

The memory BIST run of the testbench (`test=mbist`) passes on the routed
netlist of each level in the gate-level check of each level's sign-off (item
`final/test=mbist`, runs 34 and 38 at both grades). The slice's sign-off runs it in
the block's testbench with the slice's netlist in all four slices and the
top as RTL, and the top's sign-off runs the top's netlist with each slice as
its RTL. The project's own check `make netlist-bench` runs all twelve bench
runs, BIST included, on both routed netlists together, and they pass at both
grades (runs 34 and 38).

Release 1.5 closed: the SRAM test bypass in the specification and the
design review (rows B1 to B3, and E1 to E7 from the review of the ECO); the
RTL patch; the ECO of both levels at both grades with its own sign-off
configurations, which pass `[frozen]` and their goals; both ECO'd slices
SIGNOFF PASS and both ECO'd tops open on the DRC tool row alone; the own
checks on the ECO'd netlists (scan shift, scan capture with no SRAM mask
and its two bad inputs, four-state reset, flat timing, cell targets,
footprint, the bench on both netlists); BIST with `test_mode` high; the count of both sides of the
SRAMs; the slack table of every SRAM pin; the hand-off views of both
grades with their footprint held to release 1.4's (runs 35 and 36); and the
release run from a clean checkout, in which both releases rebuilt at both
grades as before and signed off as before (run 37).

Release 1.6 closed: the slice-write repair in the RTL, with the config
run's new cases, which fail on the earlier RTL and pass; the review cases
S12A to S12C, which give S12's true worst case; the layout stages' stamps
of the constraints; the top's pins from one file at both grades; the two
comments; and run 38, in which both levels of both grades were laid out,
signed off and checked again, the ECO of release 1.5 made on them, signed
off and checked (the ECO'd tops miss one size goal each, below), the
bench passed at eight more seeds, and the hand-off views were written and
read back. On the same layouts, run 39 ran what run 38 left out: the
release runs of all eight configurations, the SRAM pin slack table, the
count of both sides of the SRAMs, the off-chain faults and every bad-input
case of the own checks. The interface's tail-drop rule now counts a
bucket's entries as the slice does, without the refill in the insert
register, and CI runs in two lanes within its aim of 20 minutes (run 39).

Open:

- The top's DRC at both grades: sign-off draws an SRAM that has no layout as
  its LEF pins only at the level that places it, so at the top the slice's
  via pads on the SRAMs' M4 supply pins stand alone (M4.W.3: 464 markers in
  runs 20, 23, 28, 30, 34, 37, 38, 39 and 40 at 800 MHz and in runs 26, 28,
  30, 34, 37, 38, 39 and 40 at 1 GHz, 610 and 998 in the draws of run 19,
  and at the ECO'd tops of both grades in runs 36 to 40). This is a fault of
  the sign-off command, listed in 'tool:' rows of signoff/pending, and the
  installed version gave the same markers when it was tried again in runs
  30, 34, 37, 38, 39 and 40. The project's check `make drc-nested` stands in
  for it at both grades: every marker lies on those pins, and the slice's
  own run, which draws them, is clean.
- Design review S12: a smallest rank above the boundary of a bucket that
  became the lowest with a front part in any order joins the bucket's tail,
  and reaches `deq` only once every entry ahead of it has been refilled,
  against 10 cycles (`make review-check`, in signoff/pending). Review case
  S12C puts a whole bucket of 63 entries ahead of it and sweeps its send
  cycle: 74 cycles at a watermark of 4 or more, where a refill comes every
  cycle, and 138 at watermark 2. Cases S12A and S12B give 54 cycles with 63
  entries behind the bucket's smallest rank, whether the bucket was tracked
  or not (run 38). The smallest rank left in such a front
  part is not known without reading the SRAM, whose bucket is a queue read
  at its head. Three rules that keep it from write time for two buckets met
  10 cycles in this case, and each missed where a bucket became the lowest
  untracked (49 cycles) and in some random front parts. Each adds 120 to 153
  flops where the slice's scan chains have room for two, and 1.0 to 1.6
  points of utilization where the slice has 0.5 left, so none was built
  into the released slice (run 21). It is a known limitation.
- The ECO'd tops of release 1.6 are SIGNOFF FAIL on one goal each of the
  ECO's size, which was set from release 1.5's ECO on release 1.4's
  layouts: 1,063 cells added at 800 MHz against 1,030, and 3,068 nets
  rerouted at 1 GHz against 2,900 (run 38, signoff/pending). The goals
  stand as they are.
- With fixed banks a forced scrub visit of a flow in a lane's busy bank
  costs that lane one transfer, 3.1999 G packets/s at worst (design review
  S17).
- The spill buffer holds 8 entries, but its ready falls at four held and at
  most three more can arrive, so 8 cannot be reached at the ports; the bench
  reaches six.
- Mutants that survive: those of run 16, each shown equal at the ports by a
  proof or a reachable-state argument (the clock gates' test enable among
  them, whose slice mutant the scan capture check now catches in test mode,
  run 31), the free scrub pointer held at flow
  0, which forced visits make invisible at the ports (run 20), and block
  mutant 30, a direct write that no longer passes straight from an empty
  lowest bucket to the window. That entry then reaches the window a little
  later, within the specification's refill bound, and only the order of
  entries that the specification leaves free changes. The release 1.2 bench
  caught it through a drop that its phase gave, and no test of the
  specification tells it from the design (run 29).
- Limits of the workload run found by its review (run 29): a forced visit
  that stops waiting after five to seven cycles, rather than eight, still
  finds its bank free and passes; the rotating lanes never contend, so a
  round-robin pointer that stops moving passes the workload run (the other
  runs were not tried on it); and the rotating stretch no longer fills a
  bucket past 41 entries, so the bucket-full threshold is checked by the
  overload, flow_write and window runs alone.
- Test. No patterns for a tester exist, and the fault coverage of the
  capture check's random patterns is not measured. In release 1.4 the
  3,692 cells between the SRAMs' read data and functional flops are tested
  by neither scan nor BIST (run 31). Release 1.5's bypass lets scan control
  them, and what it leaves to BIST alone is listed in the integration
  notes: the arrays, the multiplexers' array inputs, one stuck-at value of
  each `test_mode` buffer, the banks' 400 constant mask ties, and the read
  bits that reach only a BIST compare, which no random capture observed
  (design review E6). The capture check catches a removed fold in only a
  few of its 128 patterns, so other single faults of the bypass can escape
  them (run 36). On release 1.6's 800 MHz top one cell in front of a bank's
  mask bit 45 reaches no scan flop even through the bypass (run 39). Of the 136
  stuck-at faults on the 68 flops that no chain holds, the bench's reset and
  TAP runs see 90, and the other 46 need a test program of their own (run 33).
- The seeds: `flow_write` and `idle_flow` draw nothing from the bench's
  seed, and the workload's seed changes its ranks and flows but not its
  timing, so new seeds add no new lane timing (run 32).
- Placement regions along the data flow lengthened the top's wire by up to
  37% or failed global routing, so the top is placed without them (run 17).
- Timing through the SRAMs and banks, power and IR drop rest on the kit's
  typical-only SRAM views and are estimates.
- Release 1.5: the ECO rerouted the SRAM write-data and address nets that
  gained the bypass's inputs, which cost the slices' write-data paths 21 to
  31 ps and brought one slice SRAM pin's slew to 219.6 ps against 227
  (design review E1), and the 1 GHz top's bank read addresses up to 42 ps
  (E2). The 1 GHz top's worst path, a bank read into a lane's multiplier,
  keeps +1.2 ps where release 1.4 had +11.2 ps (E5). All pass sign-off.
  Shift power with the bypass active has not been estimated (E7).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
testbench and mutants, the workload run at all eight start offsets, takes
the slice through synthesis and placement with the flow's checks and the
floorplan and scan check, proves the placed slice and the synthesized top
equal to the RTL, and runs the early sign-off of both levels. For the 1 GHz
grade it runs the lock check of both configurations, the workload run at all
eight offsets at 1.0 ns and the early sign-off of both levels, on the placed
slice and the synthesized top. The simulation steps and the layout steps
share only the macro views, so `make ci` runs them as two lanes side by
side, each step on its own so that one failure does not hide the rest, and
prints both lanes' logs. CI's aim is 20 minutes. From a clean clone of
commit 640cb75 with an empty HOME on 15 cores, all 11 steps passed in 12 min
34 s (run 39), where the steps one after the other took 23 min 31 s at
commit d509997. From a clean clone of commit fcb94f5, on a machine with 2.0
GHz cores, they passed in 20 min 55 s, over the aim, and at commit 7430ca3
before it in 20 min 23 s (run 41). The scan capture check stays out of CI:
it needs both routed netlists, and a run on the placed slice alone would
need a bench with the slice's ports. The sign-off bench on release 1.5's
patched RTL (`make bench-sram-bypass`, about three minutes on one thread)
stays out of CI for the same reason; it runs inside the ECO'd levels'
sign-off.

| Command | What it does |
|---|---|
| `make` | synthesis, placement, checks, equivalence and early runs of both levels |
| `make bench` | the testbench, through the sign-off command |
| `make latency-check`, `make order-check` | the S6 latency case, and the S7 spill-order sweeps with their spill buffer reach counts |
| `make review-check` | the design-review cases S8 to S13 (fails on S12 and S12A to S12C, see Status) |
| `make workload-offsets` | the workload run with its start delayed by 0 to 7 cycles, at the grade's period (`WORKLOAD_PERIODS` for others) |
| `make bench-seeds` | the workload at every start offset and the bench's other runs at eight more seeds, at 1.25 and 1.0 ns (`BENCH_SEEDS`, `BENCH_SEED_PERIODS`) |
| `make workload-offsets-case`, `make forced-visit-case` | the workload run failing with the earlier bench's lanes, and with two faulty copies of the forced scrub visit |
| `make drop-turns-case` | the overload run failing on a copy of the RTL whose drop notice pointer stays put at each load |
| `make own-checks` | scan shift, scan capture, four-state reset, flat timing, cell targets and the bench on both netlists together |
| `make scan-capture`, `make scan-capture-case` | random loads into all 22 chains, one capture with `test_mode` high and the unload compared with the RTL; the check failing on a tied clock gate, an inverted flop input and a false mask |
| `make sram-read-logic` | the cells between the SRAMs' read data and the flops that capture it, and those that reach a BIST flop |
| `make sram-bypass-rtl`, `make sram-bypass` | release 1.5's RTL patch applied to a copy, and the SRAM test bypass ECO of both levels of a grade on their routed databases |
| `make sram-bypass-paths`, `make sram-read-logic-sram-bypass` | the slack through every SRAM pin before and after the ECO, and the count of both sides of the SRAMs on both releases' netlists |
| `make own-checks-sram-bypass`, `make bist-test-mode`, `make scan-capture-sram-bypass-case` | the own checks on the ECO'd netlists, BIST with `test_mode` forced high, and the capture check failing on a tied bypass select and a removed fold |
| `make handoff-sram-bypass` | release 1.5's hand-off views of both grades into build/handoff_sram_bypass, read back and held to release 1.4's footprint (`make handoff` builds both releases) |
| `make off-chain-faults` | stuck-at faults on the top's flops that no chain holds, one at a time, against the bench's reset and TAP runs on both netlists |
| `make -k signoff` | both levels of both grades to GDS, the sign-off command on each, the own checks, the review cases and the workload offsets, then release 1.5's ECO of both levels, its sign-off and own checks (`GRADES=1ghz` for one grade) |
| `make handoff` | the hand-off views of both levels of each grade into build/handoff and build/handoff_1ghz, each read back (`make handoff-check-case` shows the check failing on bad views) |
| `make footprint-check GRADE=1ghz` | the 1 GHz layouts against the 800 MHz grade's outlines, keep-outs, pins, macros and bump map |
| `make grade-pins` | the 800 MHz slice floorplan's pins into the 1 GHz grade's pin file (the top's pins stand in flow/iller_pifo/pins.txt for both grades) |
| `make ir-map`, `make ir-cells` | drop maps of the top's rails and the drop in each bump cell, from the last top run |
| `make cell-classes` | each level's cells by the step that put them in, at placement and final |
| `make synth-spread` | both levels synthesized again with one setting changed at a time, the counts behind the cell band |
| `make bump-sources` | the top's sign-off feed points from the floorplan's bump map |
| `make pifo_slice-place`, `make iller_pifo-place` | a level's floorplan and placement (`make GRADE=1ghz pifo_slice_1ghz-place` at 1 GHz) |

Every stage writes under build/, which should be a link to a folder outside
the checkout. Stages are redone when the content of their inputs changes.
`GRADE` (800mhz, the default, or 1ghz) selects the grade of a stage or
check target, and the 1 GHz grade's levels build in build/pifo_slice_1ghz
and build/iller_pifo_1ghz.

The project needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
tools/README.rst, OpenROAD, Yosys with its SystemVerilog front end (for the
capture check's list of RTL registers), Verilator, KLayout, Python 3 and the
ASAP7 platform under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| eco/ | release 1.5's RTL patch, which make applies to a copy of rtl/ |
| macros/ | simulation models of the two SRAMs, with their LEF pins |
| model/, tb/ | reference model and testbench |
| constraints/ | SDC per configuration and mode, the modes of each level, and each grade's period and spine budget |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| scripts/ | layout check, bump map and feed points, drop per bump cell and drop maps, clock report, pin order, cell classes, hand-off check, SRAM view copies |
| checks/ | the project's own sign-off checks |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| tools/ | everything specific to the project's tools, with the grades' synthesis settings |
| doc/ | interface, plan, design review, integration notes, release notes |
| runs/ | table of runs and a record of each |
| tests/cases/ | inputs that the project's own checks use |
