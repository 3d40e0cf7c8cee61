Run 38: block repair, release 1.6, both grades laid out once more
=================================================================

Commands, from a clean clone of commit f69eebc with build/ linked to an
empty folder: ``make macro-views sram-bypass-rtl``, then the two targets of
``make -k signoff SIGNOFF_FLAGS=--record``, ``signoff-grade-800mhz`` and
``signoff-grade-1ghz``, side by side in two make calls with
``SIGNOFF_THREADS=7``, and ``make bench-seeds`` beside them on three
threads. Each grade's make built both levels from the RTL (synthesis,
floorplan to GDS, the views), signed them off and ran the own checks, and
would then have made the SRAM test bypass ECO of release 1.5 on those
databases and signed that off with its own checks.

That first start gave SIGNOFF PASS for both slices and SIGNOFF OPEN on DRC
alone for both tops, but the 1 GHz footprint check failed::

    FAIL pins iller_pifo: 455 of 608 pins differ, first deq0_entry[11] M5 (114.108,0.042) N against M5 (114.204,0.042) N
    FAIL pin-order iller_pifo: left edge differs from position 17 of 51, test_mode against tck

The pin placer follows the netlist, and the repaired top moved the 800 MHz
top's pins, while the 1 GHz top took release 1.4's from its pin file. The
makes were stopped during the ECO. Commit 2236c36 gives both grades the top's
pins from that file, flow/iller_pifo/pins.txt, and the 800 MHz top's
floorplan then gave every pin of the file. The clone was brought to
2236c36 and both grades' makes started again with ``SIGNOFF_FLAGS=--record``.
The slices' layouts stayed as built, since none of their inputs had
changed, and both tops were laid out again (a make of each top's final
layout ran beside the slices' sign-off). Once the slices were signed off,
each grade's remaining targets of ``signoff-grade`` ran in two makes side by
side, to finish in the time left:

* ``make -k GRADE=... -o signoff-slice signoff-top ir-cells own-checks
  latency-check review-check workload-offsets drc-nested`` with six sign-off
  threads, which stops the top's order-only prerequisite from running the
  slice's sign-off again;
* after ``make sram-bypass`` of the grade, ``make -k GRADE=...
  signoff-slice-sram-bypass signoff-top-sram-bypass own-checks-sram-bypass
  bist-test-mode drc-nested-sram-bypass`` with five.

The figures below are from this second start. The 1 GHz top's layout came
out as in the first (its sign-off figures equal), and the 800 MHz top's
changed with its pins.

The RTL change, the flow change and the two comments below went in
together, so that every level of both grades was laid out once from them.

A packet tagged with the old width after a slice write
-------------------------------------------------------

Each ``enqN_ready`` is registered, so every port still takes one
descriptor in the cycle after a slice write's transfer. ``cfg_decode``
sent the write in the first cycle in which it sat at its port head, and
that descriptor had not yet reached its own head, so nothing held it back.
Its bank request then went ahead while the write waited for its answer,
and it was tagged with the spine's old copy of the bucket width but
reached the slice after the write. With G going from 10 to 6, a packet Y
whose cost lay between the two clamp limits (959 and 15,359) kept its
whole cost in its flow's last tag, and the slice lowered its rank to its
last bucket and marked it clamped.

The fix (commit 7d95888):

* ``cfg_decode`` holds the enqueue lanes' requests while a write waits for
  its answer, so such a descriptor is tagged with the new width.
* A write taken while another is held at any port is marked late, one bit
  beside each port's head and skid registers (8 flops at the top).
  ``cfg_decode`` sends early writes first, in lane order among writes of
  one cycle. Only delaying the send would have taken two writes of
  consecutive cycles in lane order rather than transfer order.

The bench's config run gained the case, from the ports: three entries
of rank 100 wait in a held ``deq`` port, a width write of 6 on pipe 3
meets a packet Y of cost 4,027 on pipe 2 in the write's cycle and in the
next, and a probe Z above both clamp limits shows the width that stayed.
It also gained two width writes of consecutive cycles on two pipes, in
both pipe orders, alone and behind a packet in flight, where the later
write must stay. Before and after, ``+test=config +seed=1``:

=========================================== ========================= ==================
Case                                        RTL of commit 37580f7     Fixed RTL
=========================================== ========================= ==================
Y in the write's cycle                      Y 4,127, Z 15,459 (pass)  the same
Y one cycle after the write                 Y 1,087, Z 1,059 (fail)   Y 1,059, Z 1,059
Writes 8 then 5, behind a packet            G = 8 stays (fail)        G = 5 stays
Writes 5 then 8, and both without a packet  the later stays           the same
=========================================== ========================= ==================

::

    ERROR cycle 3785: width write beside a packet 1 cycle later on slice 1: Y left with rank 1087 and Z with 1059, Z shows G = 6 taken by the slice. Expected Y and Z at 1059 (Y tagged after the write, G = 6) or Y at 4127 and Z at 15459 (Y taken first, write rejected)
    ERROR cycle 4422: width writes 8 on pipe 3 then 5 on pipe 0 to slice 2 behind a packet on pipe 1 1 cycle earlier: probe left with rank 3839, which shows G = 8, expected 479 from G = 5 of the later write

The model counts the entries in a held ``deq`` port as queued in the
slice, so it would reject the write that the slice takes. The bench
therefore gives the model the new width at the write's transfer, with
both widths open to Y, and settles it from the ranks that leave. The
model is locked, so this stays in the bench.

The smallest-rank latency of design review S12
----------------------------------------------

The review run gained three cases, each with its own REVIEW line, which
``make review-check`` now requires. S12A builds the failing input from
the ports (G = 10, watermark 16): 28 ranks fill the window, two go to
bucket +1, and a1 with 8, 30 or 63 sorted ranks behind it to bucket +2,
and a new flow's 150 bytes are sent at every cycle from 0 to 139 after the
``deq`` port opens. S12B reaches the same bucket after a spill into bucket
+1 took the lowest from it, so bucket +2 becomes the lowest untracked.
S12C puts a whole bucket ahead of a probe ranked V, with new flows taking
the slots that the refills free, at watermarks 2, 3, 4, 16 and 24. A
timing is judged only where the probe held the smallest rank of its
slice, and S12C leaves out timings with a drop.

From the review run of this run's 800 MHz make (the 1 GHz make printed the
same lines, and S12B's line repeats S12A's figures)::

    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10), late at 11 of 12 timings at which it held the smallest rank
    REVIEW FAIL S12A: rank V + 150 once a1 has left the bucket that became the lowest (limit 10 cycles): 8 behind a1: worst 10 cycles (rank 1024, sent 0 cycles after deq0 starts, not written to a bucket, 10 left deq0 ahead of it), late at 0 of 106; 30 behind a1: worst 21 cycles (rank 2134, sent 31 cycles after deq0 starts, written behind 9 entries of its bucket, 21 left deq0 ahead of it), late at 2 of 84; 63 behind a1: worst 54 cycles (rank 2134, sent 31 cycles after deq0 starts, written behind 42 entries of its bucket, 54 left deq0 ahead of it), late at 2 of 51; timings counted where the probe held the smallest rank
    REVIEW FAIL S12C: rank V behind a whole bucket that became the lowest (limit 10 cycles): watermark 2: worst 138 cycles (rank 2098, 5 added, sent 31 cycles after deq0 starts, written behind 63 entries of its bucket, 69 left deq0 ahead of it), late at 282 of 343 (977 timings with drops left out); watermark 3: worst 95 cycles (rank 2098, 6 added, sent 27 cycles after deq0 starts, written behind 62 entries of its bucket, 71 left deq0 ahead of it), late at 433 of 495 (825 timings with drops left out); watermark 4: worst 74 cycles (rank 2098, 9 added, sent 23 cycles after deq0 starts, written behind 62 entries of its bucket, 74 left deq0 ahead of it), late at 516 of 580 (733 timings with drops left out); watermark 16: worst 74 cycles (rank 2098, 21 added, sent 11 cycles after deq0 starts, written behind 62 entries of its bucket, 74 left deq0 ahead of it), late at 726 of 952 (349 timings with drops left out); watermark 24: worst 74 cycles (rank 2098, 29 added, sent 3 cycles after deq0 starts, written behind 62 entries of its bucket, 74 left deq0 ahead of it), late at 771 of 1200 (93 timings with drops left out); timings counted where the probe held the smallest rank

================================== ====================== =================
Case                               Worst, cycles          Late timings
================================== ====================== =================
S12, the review's first case       47                     11 of 12
S12A and S12B, 8 behind a1         10                     0 of 106
S12A and S12B, 30 behind a1        21                     2 of 84
S12A and S12B, 63 behind a1        54                     2 of 51
S12C, watermark 2                  138                    282 of 343
S12C, watermark 3                  95                     433 of 495
S12C, watermarks 4, 16 and 24      74                     516 of 580 to
                                                          771 of 1,200
================================== ====================== =================

The rank waits at the tail until every entry ahead of it in its bucket has
been refilled. At most 63 can be ahead, since a write is dropped once a
bucket's entries and refills in flight reach 64. From watermark 4 up the
refills keep pace with the dequeues, one a cycle, which gives 63 + 11 =
74 cycles. At watermark 2 a refill comes about every other cycle, hence
138. Whether the bucket was tracked before it became the lowest makes no
difference, as the rule for such a bucket predicts.

No rule was built into the slice. Run 21's three rules each add 120 to
153 flops and 115 to 183 um2, where the slice's chains hold two more flops
and its utilization leaves about 57 um2, and each still misses in some
cases. S12 stays a known limitation, now with the figures above in
signoff/pending, the README, the integration and release notes and the
design review.

In one trace of S12C at watermark 2 (not kept in the bench), the probe's
bucket held 63 entries and a refill in flight when the probe was written,
and the write was not dropped, where the interface's tail-drop rule reads
64. Which count is right was not worked out, and it is listed as open.

Constraint changes and the layout stages
----------------------------------------

The content stamps of the place, clock tree, route and final stages, the
timing ECO and the SRAM bypass ECO now hold the level's func.sdc and every
file that it sources, to any depth, and the clock reports hold every
mode's (commit edcf8e7). Tried on the build of this change: raising
``set_clock_uncertainty -hold`` from 8 to 12 in
constraints/modes/pifo_slice_func.sdc changed the stamps of all four
stages, and make then listed place, cts, route and final to run. With the
file restored, the stamps came back byte for byte.

The bypass in the RTL
---------------------

Before this run the bypass patch was applied to rtl/ itself and the slice
laid out from it, to see whether the ECO could go. Synthesis gave 20,693
cells (5,774 um2 with the SRAMs), and the floorplan's outline search found
no outline within 1.5 points of 54% that keeps the monitor sites on the
bump array. Placed in the frozen outline (90.72 x 136.08 um), the slice
filled 55.5% (3,506 um2 of cells and 2,809 um2 of SRAMs in 11,372 um2),
and the layout check failed its utilization, 54% within 1.5 points, by
0.03 points. So the bypass stays the ECO of release 1.5, made on this
run's layouts, and rtl/ keeps the released RTL with the fix above. The
trial's RTL and settings were not committed.

Results
-------

Verdicts::

    SIGNOFF PASS pifo_slice: 28 passed
    SIGNOFF OPEN iller_pifo (not signed off): 28 passed; open: drc
    SIGNOFF PASS pifo_slice_sram_bypass: 29 passed
    SIGNOFF FAIL iller_pifo_sram_bypass (not signed off): 28 passed; failed: goals; open: drc
    SIGNOFF PASS pifo_slice_1ghz: 28 passed
    SIGNOFF OPEN iller_pifo_1ghz (not signed off): 28 passed; open: drc
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 29 passed
    SIGNOFF FAIL iller_pifo_1ghz_sram_bypass (not signed off): 28 passed; failed: goals; open: drc
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    OWN CHECKS PASS                                   (both grades, and on the ECO'd levels)
    WORKLOAD OFFSETS PASS: 1 periods, 8 offsets each  (both grades)
    BENCH SEEDS PASS: 304 runs, 2 periods, 8 seeds

``--record`` changed only the tops' rows of runs/signoff.csv. Every figure
of the slices, of their ECO and of the blocks' bench runs came out as in
run 37. The tops, against run 37 (release 1.4's layouts, and release 1.5's
ECO on them):

=============================== ============== ============== ============== ==============
Top                             800 MHz, 37    800 MHz, 38    1 GHz, 37      1 GHz, 38
=============================== ============== ============== ============== ==============
Synthesized cells               25,969         26,081         26,354         26,550
Placed cells                    31,943         32,287         32,725         32,786
Setup, SS                       +65.9 ps       +63.8 ps       +11.2 ps       +25.3 ps
Hold, FF                        +7.3 ps        +8.7 ps        +9.0 ps        +8.0 ps
Flat timing, setup and hold     +50.0, +7.5 ps +50.0, +8.9 ps +20.0, +7.5 ps +0.4, +9.5 ps
SLVT share                      3.9%           5.2%           15.1%          10.4%
Power                           103.6 mW       103.9 mW       131.0 mW       130.9 mW
IR drop, VDD and VSS            1.231, 1.126%  1.230, 1.131%  1.538, 1.413%  1.539, 1.412%
Scan flops                      5,949          5,957          5,949          5,957
ECO cells added                 1,030          1,063          1,142          1,128
ECO cells swapped to SLVT       0              0              16             0
ECO nets rerouted               2,567          2,783          2,779          3,068
ECO'd top, setup, SS            +62.9 ps       +30.8 ps       +1.2 ps        +14.7 ps
ECO'd top, hold, FF             +7.4 ps        +8.7 ps        +9.1 ps        +7.9 ps
ECO'd flat timing, setup        +50.1 ps       +26.1 ps       +4.6 ps        +11.2 ps
=============================== ============== ============== ============== ==============

The ECO'd tops fail one goal each of the ECO's size, which their
configurations set from release 1.5's ECO on release 1.4's layouts: 1,063
cells added at 800 MHz against 1,030, and 3,068 nets rerouted at 1 GHz
against 2,900. Every other goal passes, and so does ``[frozen]`` against the
new released DEF. The goals were left as they are, and signoff/pending
lists both misses. The cause was not taken further than the counts: the
ECO script places its multiplexer copies from the released slack, which
differs on the new layouts.

The least margin is the 1 GHz grade's flat timing, +0.4 ps on the path
from slice 1's last chain flop (``u_bucket_ctrl.count[9][6]``) through the
top's output buffers to ``scan_out[7]`` in func, whose required time the
check takes from a slice register. It passes, and the path carries data
only in shift, where it has +653.9 ps. It was not analysed further.

After the makes, ``make -k handoff`` in the same checkout wrote and read
back the hand-off views of both grades, before and after the ECO::

    HANDOFF CHECK PASS: 27 views read back        (four times)
    FOOTPRINT CHECK PASS                          (the ECO'd views against the released, both grades)

The bench's twelve runs pass on both netlists together at both grades,
before and after the ECO, BIST included. Scan capture passes with release
1.4's masks on the tops (5,957 scan flops, 5,270 never masked) and with no
mask on the ECO'd levels. The mutants of the block are the same 27 of 30
and 18 of 20 as in run 37, with the same survivors, none of them in
``cfg_decode`` or ``enq_port``.


Not run
-------

* The ``--release`` runs of the eight configurations.
* ``make sram-bypass-paths``, ``make sram-read-logic-sram-bypass``, ``make
  off-chain-faults`` and the bad-input cases of the own checks
  (``*-case``), last run in runs 33 to 37.
* The bypass in the RTL beyond the one placement above.
* An RTL rule for S12.

