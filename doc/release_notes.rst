Iller-PIFO release notes
========================

Release 1.6
-----------

Release 1.6 is commit 2236c36. It repairs the block and lays out both
levels of both grades once more from its RTL, then makes the SRAM test
bypass of release 1.5 as the same ECO on those layouts. Its footprint,
pins, bump map and ports are release 1.5's.

Changes since 1.5
~~~~~~~~~~~~~~~~~

* The enqueue lanes take no request while a slice write waits for its
  answer, and slice writes are sent in the order of their transfers
  (``cfg_decode``, ``enq_port``, ``iller_pifo``; 8 flops at the top). A
  descriptor taken in the cycle after a width write's transfer was tagged
  with the old width yet reached the slice after the write.
* The bench's config run checks a width write against a packet of another
  pipe in the write's cycle and in the next, and two width writes of
  consecutive cycles on two pipes, alone and behind a packet in flight.
* The review run measures design review S12 from the ports in cases S12A
  to S12C, and ``make review-check`` requires their lines.
* The place, clock tree, route and final stages, the timing ECO and the
  SRAM bypass ECO are redone when a constraint file that they read changes,
  or any file that it sources.
* Both grades place the top's pins from flow/iller_pifo/pins.txt, the
  shapes of release 1.4, since the pin placer moved 455 of 608 pins with
  the repaired netlist.
* Two comments give the right figures: the slices keep 252 ps of each port
  path, and the banks' M5 edge strip of 0.072 um is one and a half M5
  pitches.

What was run
~~~~~~~~~~~~

Run 38, from a clean checkout: one ``make -k signoff SIGNOFF_FLAGS=--record``
of both grades, with each grade's ECO targets in a second make beside the
first, and ``make bench-seeds``. Both slices are SIGNOFF PASS (28 checks),
and so are both ECO'd slices (29), with every figure of run 37. Both tops
are SIGNOFF OPEN (28 checks) on DRC alone, the same 464 M4.W.3 markers on
the slices' SRAM pins, which ``make drc-nested`` finds all on those pins.
Both ECO'd tops are SIGNOFF FAIL on one goal each of the ECO's size, with
DRC open as at the tops: 1,063 cells added at 800 MHz against 1,030, and
3,068 nets rerouted at 1 GHz against 2,900. The goals were set from release
1.5's ECO on release 1.4's layouts and stand as they are (signoff/pending).
The own checks pass at both grades on the tops and on the ECO'd levels, the
1 GHz footprint included, and the bench passes at eight more seeds at both
periods (304 runs). ``make -k`` ended on ``review-check`` (design review
S12 and its cases S12A to S12C) and on the ECO'd tops' sign-off. The 800 MHz top has +63.8 ps of setup and
+8.7 ps of hold in sign-off, the 1 GHz top +25.3 ps and +8.0 ps, and the
least margin is the 1 GHz grade's flat timing, +0.4 ps on a path to
``scan_out[7]`` that carries data only in shift.

A layout with the bypass in the RTL placed the slice at 55.5%, over the
plan's 54% within 1.5 points, so the bypass stays the ECO of release 1.5.

``make handoff`` wrote and read back 27 views of each grade before and
after the ECO, with the ECO'd footprint equal to the released one.

After the release, run 39 ran on its layouts what run 38 left out. The
``--release`` runs pass all four slices and fail both tops on the DRC tool
row alone, which a release run does not allow open, and the ECO'd tops fail
on DRC and on the one size goal that each misses. The SRAM pin slack table
passes at both grades (least +10.0 ps, through the 1 GHz top's bank read
pins after the ECO), the off-chain faults are as in run 33, and every
bad-input case of the own checks fails its check at both grades once the
flat timing check's tight-clock case took 150 ps off each grade's own clock
(commit 2f12089). The interface's tail-drop rule now counts a bucket's
entries as the slice does. A refill in the insert register keeps no slot,
so a bucket of 63 entries with such a refill takes one more write.
Run 40 tried the DRC of all four tops again with the same sign-off
version and found the same 464 M4.W.3 markers on the SRAM pins.

Release 1.5
-----------

Release 1.5 adds a test-mode bypass to every SRAM and bank, made as a
functional ECO on release 1.4's routed layouts at both grades (Iller-PIFO
plan, section SRAM test bypass). While ``test_mode`` is high each wrapper
reads back its SRAM's write data, with the enable, address and mask-select
pins folded in by XOR, so that scan reaches the logic on both sides of the
SRAMs. With ``test_mode`` low the block is release 1.4 in function and at
its ports. Release 1.4 stays buildable from the same make, and its RTL,
scripts, configurations and layouts are unchanged.

Changes since 1.4
~~~~~~~~~~~~~~~~~

* eco/sram_bypass.patch adds the bypass to ``bucket_ram`` and ``flow_bank``
  and connects ``test_mode`` to them. ``make sram-bypass-rtl`` applies it to
  a copy of the RTL, and ``make sram-bypass-synth`` synthesizes that copy
  for the equivalence check.
* ``make sram-bypass`` runs the ECO (flow/sram_bypass.tcl) on each level's
  routed database: 333 cells a slice, 1,030 at the 800 MHz top and 1,142 at
  the 1 GHz top, none of the released cells moved or removed. Only the
  1 GHz top swaps cells to SLVT (16, on its multiplier paths from the
  banks).
* Four sign-off configurations, signoff/pifo_slice_sram_bypass.toml,
  signoff/iller_pifo_sram_bypass.toml and their ``_1ghz`` twins, with the
  locked limits, ``test_mode`` free in the equivalence hold, a ``[frozen]``
  table against the released DEF and goals on the ECO's size.
* Own checks on the ECO'd netlists (``make own-checks-sram-bypass``), scan
  capture with no SRAM mask and its two new bad inputs, the count of both
  sides of the SRAMs, BIST with ``test_mode`` high (``make
  bist-test-mode``), the slack table of every SRAM pin (``make
  sram-bypass-paths``) and ``make signoff`` running all of these after
  release 1.4's sign-off.

What was run
~~~~~~~~~~~~

Runs 35 and 36. Both ECO'd slices are SIGNOFF PASS (29 checks). Both
ECO'd tops are SIGNOFF OPEN (29 checks) on DRC alone, the same 464 M4.W.3
markers on the slices' SRAM pins as release 1.4, which ``make
drc-nested-sram-bypass`` finds all on those pins. The ECO's own checks pass at both
grades: scan capture compares all 21,941 chain flops in all 128 patterns
with no mask and no mismatch, and fails on the tied bypass select and on
the removed fold; the bench's twelve runs, BIST included, pass on both
ECO'd netlists together; BIST with ``test_mode`` high reads ``0x3FF``.
The slack of every read path and SRAM-input path stays positive at both
corners of both grades. The least is the 1 GHz top's, whose worst path, a
bank read into a lane's multiplier, has +1.2 ps in sign-off (release 1.4:
+11.2 ps).

Release run (run 37), from a clean checkout of commit c430733, which adds
to commit d2147be records, documents, one check's refactoring and one
picture rule, and changes no result: one ``make
-k signoff SIGNOFF_FLAGS=--record`` of both grades (its two grade targets
side by side), which rebuilt release 1.4 from committed files, signed it
off with its own checks, made the ECO and signed that off with its own
checks; one ``make handoff`` of both releases; and the ``--release`` runs
of all eight configurations, each with its own ``--out``. Both releases
rebuilt as in runs 34 and 36 at both grades: netlists, DEF and SPEF byte
for byte, the GDS equal by KLayout's ``strmcmp``, the hand-off views too,
and every figure that sign-off records unchanged. The release runs gave
SIGNOFF PASS for all four slices and SIGNOFF FAIL for all four tops on
their DRC rows alone, with every record check passing. ``make -k`` ended on
``review-check`` (design review S12) alone at each grade.

Not run: shift power, the off-chain faults and the bench at more seeds on
the ECO'd netlists, and test patterns for a tester.

Release 1.4
-----------

Release 1.4 is commit da2410c. It adds a simulation of scan capture on the
routed netlists and runs the testbench at more seeds. The RTL and the
layouts of both grades are those of release 1.3 (DEF, netlists, parasitics
and hand-off views byte for byte, the GDS equal but for their date stamps),
since capture found no fault and no ECO was needed. Its release run (run 34) was
one ``make -k signoff SIGNOFF_FLAGS=--record`` of both grades, one ``make
handoff`` and the ``--release`` runs of all four configurations, from a
clean checkout.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* ``make scan-capture``, one of the own checks, loads 128 random patterns
  into all 22 chains of both routed netlists at the shift clock, captures
  once with ``test_mode`` high and random data inputs, and compares every
  unloaded bit and every output of the capture cycle with the RTL clocked
  once from the same register values. Each chain flop maps by name to one
  register bit of the elaborated RTL. Flops that may unload x are listed in
  checks/scan_capture_masks.txt with their cause, and the check confirms the
  cause in its own runs (run 31).
* ``make scan-capture-case`` shows the check failing on a slice netlist with
  one clock gate's test enable tied low, on one with an inverter in front of
  a flop's D pin, and on a false mask. A fourth case after the release holds
  ``test_mode`` low where the slice forms its clock gates' test enable, the
  fault of the slice's surviving mutant of that kind, and the check fails on
  it too.
* ``make sram-read-logic`` counts the cells between the SRAMs' read data and
  the flops that capture it, and ``make bench-seeds`` runs the bench at eight
  more seeds at both periods.

What was run
~~~~~~~~~~~~

Both slices are SIGNOFF PASS (27 checks, 28 in their release runs). Both
tops are SIGNOFF OPEN with every check passing but DRC, the tool fault of
the SRAM pins (the same 464 M4.W.3 markers), and their release runs SIGNOFF
FAIL on that row alone. The project's own checks pass at both grades, scan
capture included, and ``make review-check`` fails on S12 alone. Capture
compared every unloaded value of the 15,744 slice flops and 5,262 top flops
that no mask lists, and the 248 slice and 687 top flops that capture SRAM
read data wherever the RTL knew their value, with no mismatch at either
grade. All 304 runs of the bench at the eight new seeds pass (run 32). After
the release, ``make off-chain-faults`` forced stuck-at faults on the 68 flops
that no chain holds, and the bench's reset and TAP runs saw 90 of the 136
(run 33).

Not run: an ECO, since capture found no fault; test patterns for a tester
and their fault coverage; a scan path to the 3,692 cells behind the SRAMs'
read data that reach only functional flops, which neither scan nor BIST
tests; the seeds on the netlists.

Release 1.3
-----------

Release 1.3 is commit c7d3905. It signs off the 1 GHz grade's slice and
brings its top to the 800 MHz top's state, after a fix of the testbench's
workload run. The RTL and the layouts of both grades are those of release
1.2, byte for byte. Its release run (run 30) was one ``make -k signoff
SIGNOFF_FLAGS=--record`` of both grades, one ``make handoff`` and the
``--release`` runs of all four configurations, from a clean checkout.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* The workload run's rotating lanes take their banks from their own counts
  of descriptors, and each switch from fixed lanes lets the queued
  descriptors go and every slice's backlog fall below 96 entries before all
  four lanes start together. Whether two lanes meet on a bank no longer
  follows the bench's cycle count, and the run passes at every period from
  0.8 to 1.5 ns at all eight start offsets (``+workload_offset``), where the
  bench of release 1.2 passes at one in eight (run 29). The measured
  stretches, their bars and ``throughput_gpps`` are unchanged.
* The rotating lanes want each forced visit's bank in the first four cycles
  in which the visit waits, so a visit that stops waiting after four cycles
  now fails the run as well as one that never waits.
* ``make workload-offsets`` runs the eight offsets at a grade's period, in
  CI for both grades and in ``make signoff``. ``make workload-offsets-case``
  and ``make forced-visit-case`` show the run failing with the old lanes and
  with two faulty forced visits.
* The comments of the grades' spine budgets give the values set (960 and
  710 ps, the slice keeping 252 ps).

What was run
~~~~~~~~~~~~

Both slices are SIGNOFF PASS (27 checks, 28 in their release runs). Both
tops are SIGNOFF OPEN with every check passing but DRC, the tool fault of
the SRAM pins (464 M4.W.3 markers), and their release runs SIGNOFF FAIL on
that row alone. ``make drc-nested`` passes at both grades. The project's own
checks pass at both grades, and ``make review-check`` fails on S12 alone. At
1 GHz sign-off measured 4.000 G packets/s, 21.77 mW a slice and 131.0 mW for
the block, and drops of 0.241% in the slice, 1.538% at the top and 2.22%
over both levels at 1.25 times the power, within their shares. At 800 MHz
the mended workload gives 17.24 mW and 103.6 mW, and drops of 0.196%,
1.231% and 1.78%.

Block mutant 30, the pass of a direct write from an empty lowest bucket to
the window, survives the mended bench (27 of 30 at the top). It delays an
entry within the refill bound and changes only an order that the
specification leaves free, and the old bench caught it through a drop that
its phase gave (run 29).

Not run: an ECO or a change of the grid, since neither grade needed one;
the workload with seeds other than the bench's own.

Release 1.2
-----------

Release 1.2 is commit 5df484e. It adds a 1 GHz speed grade of the
block beside the 800 MHz grade, from the same RTL and into the same
footprint, so that a chip can take either grade. Its release run (run 28)
was one ``make -k signoff SIGNOFF_FLAGS=--record`` of both grades, one
``make handoff`` and the ``--release`` runs of all four configurations,
from a clean checkout.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* The 1 GHz grade's levels build as ``pifo_slice_1ghz`` and
  ``iller_pifo_1ghz``, with their own sign-off configurations, constraints,
  settings and build folders, and their cells keep the names ``pifo_slice``
  and ``iller_pifo``. Each grade's clock period and spine budget stand once,
  under constraints/grades/, and every SDC of the grade sources them.
  ``make signoff`` and ``make handoff`` cover both grades, and ``GRADE``
  selects the grade of any other target. CI adds the 1 GHz grade's lock
  check and the early runs of both its levels.
* The grade's synthesis aims 50 ps past the 38 ps of uncertainty and builds
  at high effort, which took the slice from -26.5 ps to +25.2 ps at
  placement (runs 25 and 26). The RTL is unchanged, and the 800 MHz grade's
  rebuild in run 28 gave run 23's layouts and figures.
* The grade keeps the 800 MHz grade's outlines, keep-outs, macro places,
  bump map and pins. ``make grade-pins`` writes the 800 MHz floorplans' pin
  shapes for the grade's floorplans, and ``make footprint-check``, one of
  the grade's own checks, holds both levels and the bump map to the 800 MHz
  layouts.
* The top's scan pins keep 625 ps each way in the functional and BIST modes
  at both grades.

What was run
~~~~~~~~~~~~

Both 1 GHz levels meet timing in every mode at both corners (slice +60.6 ps
of setup and +9.6 ps of hold, top +11.2 ps and +9.0 ps), and pass the
electrical, clock, SDC, crossing, equivalence, LVS, routing, placement and
grid checks. The locked testbench's workload run fails at 1.0 ns on its
rotating lanes, for a reason of the bench's own (run 27), so the bench,
gate-level simulation, coverage, mutants, power, IR drop and the throughput
goal of the 1 GHz levels stay open in signoff/pending. Sign-off gives
both 1 GHz levels SIGNOFF OPEN, and their release runs SIGNOFF FAIL on
those items. The 800 MHz grade stands as in 1.1: the slice SIGNOFF PASS,
the top SIGNOFF OPEN on its DRC row. The top's DRC is
open on its ``tool:`` row at both grades. The 1 GHz grade's own checks pass
but the bench on both netlists, which fails the same workload run. Its power
and IR drop are estimates scaled from the 800 MHz figures.

Not run: an ECO, since both 1 GHz levels met timing on the first attempt,
and so no second or third attempt; a power or IR run of the 1 GHz grade;
any change to the bench, which is locked.

Release 1.1
-----------

Release 1.1 is commit 23d2632. It keeps the design of release 1.0: the RTL,
constraints and flow are those of commit c70a9e5, and its release run (run
23), one ``make -k signoff SIGNOFF_FLAGS=--record`` and one ``make handoff``
from a clean checkout, gave run 20's layouts, netlists and views byte for
byte (the GDS files differ only in their time stamps) and every sign-off
figure of run 20. The sections on release 1.0 below hold for 1.1, with these
changes.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The project's cell-count check holds the placed count over all levels in a
  band of 3.2% around the specification's estimate of 122,000, from 118,096
  to 125,904, and requires four slices. The band's width is the largest move
  that synthesis settings alone gave the count (run 22, ``make
  synth-spread``). The release layouts pass it with 121,691 cells, and two
  bad inputs fail it (``make targets-band-case`` and ``make
  targets-copies-case``). Its row in signoff/pending is removed.
* Three rules for the smallest-rank latency of design review S12 were tried
  as patches on the release RTL, bench and interface (run 21): ascending
  minima lists, counts in sub-ranges, and the two smallest ranks with a
  floor, each kept for the lowest and the next bucket. Each met 10 cycles in
  the S12 case and missed where a bucket became the lowest untracked (49
  cycles) and in some random front parts. Each adds 120 to 153 flops, where
  the slice's scan chains hold two more without a new pair of pins, and puts
  the slice at 56.0% to 56.6% utilization against 54% within 1.5 points. No
  ECO was made, and S12 stays a known limitation.

What was run
~~~~~~~~~~~~

Run 23 ran the whole sign-off of both levels with the project's own checks
and the review cases, ``make handoff`` (HANDOFF CHECK PASS, 27 views) and
the ``--release`` runs. The slice is signed off (SIGNOFF PASS, 27 checks,
and 28 in its release run). The top is SIGNOFF OPEN with DRC open on its
``tool:`` row, which was tried again with the installed sign-off version and
gave the same 464 M4.W.3 markers on the slices' SRAM pins. ``make
review-check`` fails on S12 alone.

Not run: an ECO on the released slice, and so no review of an ECO patch,
no frozen-layout comparison and no sign-off of a changed slice. The three
attempts were run in simulation, synthesis and placement only. As for 1.0, a
DRC with the SRAMs' pins drawn at the top and a capture run with
``test_mode`` high were not run. After the release run, the project's new
check ``make netlist-bench`` ran every bench run on both routed netlists of
the release together, and all twelve passed (run 24).

Release 1.0
-----------

Release 1.0 is commit c70a9e5. It holds the block ``iller_pifo`` of 267.57 x
276.48 um with four copies of the hardened slice ``pifo_slice`` (90.72 x
136.08 um), 121,691 placed cells and 24 SRAMs, in ASAP7 at 800 MHz. The
figures below come from the release run (run 20), one ``make -k signoff
SIGNOFF_FLAGS=--record`` and one ``make handoff`` from a clean checkout of the
release commit. Later commits add documents, run records and pictures, and
one commit that writes shared pieces of the flow and bench once, after which
a rebuild gave the same layouts and views byte for byte.

Contents
~~~~~~~~

============================ ================================================
Item                         Where
============================ ================================================
RTL of both levels           rtl/, frozen at the release commit
Specification                Iller-PIFO interface, Iller-PIFO plan
Reference model and bench    model/, tb/ (twelve sign-off runs)
Constraints                  constraints/, one SDC per level and mode
Layout flow                  flow/, driven by ``make``
Sign-off configuration       signoff/, with the locked limits and the
                             pending list
Hand-off views               ``make handoff`` into build/handoff: block GDS,
                             block LEF, Liberty of block and slice at three
                             corners, netlists, SPEF, standalone SDC per mode,
                             slice abstract, pin order files, bump map
Integration notes            Iller-PIFO integration notes
Run records                  runs/, run 20 for this release
============================ ================================================

Sign-off
~~~~~~~~

The slice is signed off (SIGNOFF PASS, 27 checks). The block is not: the
top's run is SIGNOFF OPEN, with 27 checks passing and DRC open as a fault of
the sign-off command, which draws the slices' SRAMs as their LEF pins only at
the level that places them. Every DRC marker of the top, in three draws of
the windows, lies on the M4 supply pins of those SRAMs, and the slice's own
run, which draws them, is clean (runs 19 and 20). The release runs of the
sign-off command (``--release``) gave SIGNOFF PASS for the slice (28 checks)
and SIGNOFF FAIL for the top (28 checks pass, and DRC fails, since a release
run fails on an open item).

Setup is met with +64.6 ps in the slice and +65.9 ps at the top at SS, and
hold with +11.4 ps and +7.3 ps at FF, in every mode. Flat timing of both
levels linked passes (+50.0 ps setup, +7.5 ps hold). The static drop of both
levels together is 1.78% on VDD and 1.63% on VSS at 1.25 times the peak
workload's power, against 3%.

Changes since RTL freeze at run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Design review S5 is fixed: last tags and each slice's virtual time are 42
  bits in the spine, free scrub visits move on past a busy bank, and a
  forced visit every 8,192 cycles reaches every flow word well within the
  time in which a tag could alias (run 18). The review of that fix added rows
  S14 to S17: a forced visit waits up to 8 cycles for an idle bank, and a
  flow moved to another slice starts at that slice's V.
* The top's scan chains are stitched again after the clock tree in the
  tree's order, the router's crosstalk buffers are off, and the route stage's
  hold repair keeps 8 ps without padding. The top's hold buffers fell from
  6,737 to 1,481 and its slew repair buffers from 7,308 to 35 (run 17).
* Sign-off takes power and drop over the workload run's sustained phase.
* New tests: the spill buffer six deep (run 16), an idle flow behind a busy
  bank, and the workload across forced visits (run 18).

Known limitations
~~~~~~~~~~~~~~~~~

* Design review S12: a smallest rank above the boundary of a bucket that
  became the lowest with a front part in any order reaches ``deq`` only
  once every entry ahead of it has been refilled, against the
  specification's 10 cycles: up to 74 cycles with a whole bucket ahead at a
  watermark of 4 or more, and 138 at watermark 2 (review case S12C, run 38).
  ``make review-check`` fails on it.
* With fixed banks a forced scrub visit costs a lane whose bank is read in
  every cycle one transfer, 3.1999 G packets/s at worst.
* The block holds 121,691 placed cells, 309 under the 122,000 that the
  project's cell-count check takes as a floor for the specification's "about
  122,000", and the check fails. No logic is added to reach a size.
* The spill buffer's capacity of 8 cannot be reached at the ports, and the
  bench reaches six.
* Timing through the SRAMs and banks, power and IR drop rest on the kit's
  typical-only SRAM views and are estimates. The kit has one set of
  extraction rules, so the three SPEF files of a level are one extraction.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: the sign-off command on both levels (every check, three modes, three
corners), with its testbench on the RTL and on both levels' synthesized and
routed netlists, coverage, mutants, equivalence, DRC and LVS; the project's
scan shift, four-state reset, flat timing and target checks; the review
cases; the hand-off views and their read-back check; two more draws of the
DRC windows.

Not run: a DRC of the merged GDS with the SRAMs' pins drawn (the kit has no
layout for the SRAMs), a gate-level simulation with both routed netlists
together (each level's run takes the other as RTL), a capture run with
``test_mode`` high on a netlist, and timing of the SRAMs beyond their typical
views.
