Run 39: release 1.6's remaining checks, the tail-drop count and CI in two lanes
===============================================================================

Run 38 left the release runs of the sign-off command, the SRAM pin slack
table, the count of the logic beside the SRAMs, the off-chain faults and
the own checks' bad-input cases unrun. We ran them on run 38's build, the
layouts of release 1.6 (commit 2236c36), in the clean checkout of that run.
The same run worked out which count of a bucket's entries the tail-drop rule
reads, and measured CI in two lanes.

Commands, in the checkout of run 38 at 2236c36 with its build:

* ``signoff run signoff/NAME.toml --release`` with its own ``--out`` on
  each of the eight configurations, on three threads (slices), four (tops)
  or seven (ECO'd tops), two to six side by side. The sign-off command was
  version 1.6d, as in run 38.
* ``make GRADE=G TOOL_THREADS=2 TARGET`` for G of 800mhz and 1ghz and each
  of ``sram-bypass-paths``, ``sram-read-logic``,
  ``sram-read-logic-sram-bypass``, ``off-chain-faults`` and the sixteen
  bad-input targets (``*-case``), one after the other, and
  ``flat-timing-case`` again at both grades in a checkout of commit 2f12089
  with the same build (below).

The release runs
----------------

Each with its own ``--out``::

    SIGNOFF PASS pifo_slice: 29 passed
    SIGNOFF FAIL iller_pifo (not signed off): 29 passed; failed: drc
    SIGNOFF PASS pifo_slice_1ghz: 29 passed
    SIGNOFF FAIL iller_pifo_1ghz (not signed off): 29 passed; failed: drc
    SIGNOFF PASS pifo_slice_sram_bypass: 30 passed
    SIGNOFF FAIL iller_pifo_sram_bypass (not signed off): 29 passed; failed: drc, goals
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 30 passed
    SIGNOFF FAIL iller_pifo_1ghz_sram_bypass (not signed off): 29 passed; failed: drc, goals

A release run allows nothing open, so the tops fail on their DRC row
alone, and the ECO'd tops on DRC and on the goal of the ECO's size that
each misses in run 38 (``cells_added: 1063 (at most 1030)`` at 800 MHz,
``nets_rerouted: 3068 (at most 2900)`` at 1 GHz). Every record check
compared the figures with runs/signoff.csv, which holds run 38's, and
passed, so every figure of the release runs equals run 38's. The slices' runs took 59 to 70 minutes, the
tops' 97 and 98 and the ECO'd tops' 50 and 51 (these two on seven threads
each, after a first start on three was stopped), two to six side by side
on 15 cores.

The tops' DRC
-------------

Each 'tool:' row is tried again when the levels are signed off again. The
sign-off command is still version 1.6d, and the tops' release runs drew 152
of the die's 756 windows, as run 38 did, and found the same markers at both
grades and at both ECO'd tops::

    FAIL  drc          3 of 4 items passed, 5842 s
        fail rule/M4.W.3: 464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1.51, 131.64) in iller_pifo, (1.73, 131.64) in iller_pifo, (5.83, 131.64) in iller_pifo and 461 more; stock blocks have none [open: tool: ...]

The 'tool:' rows of signoff/pending stay, with run 39 added to their list
of runs.

Checks on the release's layouts
-------------------------------

``make sram-bypass-paths`` (slack through every SRAM pin before and after
the ECO, worst setup at SS and worst hold at FF, in ps)::

    800 MHz   pifo_slice read rd_out     256 pins   setup 518.8 -> 443.3   hold 202.8 -> 229.6
    800 MHz   iller_pifo read rdata_out  512 pins   setup  70.4 ->  30.6   hold 199.9 -> 223.8
    1 GHz     pifo_slice read rd_out     256 pins   setup 264.2 -> 195.7   hold 200.9 -> 226.2
    1 GHz     iller_pifo read rdata_out  512 pins   setup  44.4 ->  10.0   hold 201.3 -> 225.0
    SRAM PATH TABLE PASS: every read and SRAM-input path keeps a positive slack at both corners   (both grades)

After the ECO every path through an SRAM or bank pin keeps at least +10.0
ps of setup (the 1 GHz top's bank read pins, where release 1.5 on release
1.4's layout had +1.8 ps) and +14.0 ps of hold (the 800 MHz top's bank
write data).

``make sram-read-logic`` and ``make sram-read-logic-sram-bypass`` count
the cells on both sides of the SRAMs on the released and the ECO'd
netlists. At 800 MHz:

=================================== =========== =========== ============ ============
Cells                               Slice       Slice, ECO  Top          Top, ECO
=================================== =========== =========== ============ ============
Behind the read pins                422         678         3,540        4,235
Of those, controlled from scan      0           678         0            4,235
In front of the input pins          5,040       5,040       5,258        5,258
Of those, observed by scan          2,815       5,039       2,672        4,853
Bypass multiplexers                 \-          256         \-           695
=================================== =========== =========== ============ ============

On the ECO'd netlists the multiplexers' A inputs, the ``test_mode``
buffers (37 in a slice, 138 at the top) and the top's 400 tie cells on
unread mask bits are left to BIST, as the integration notes list.

``make off-chain-faults`` gives at both grades what run 33 gave: 136
stuck-at faults on the 68 flops that no chain holds, 90 seen by the bench's
reset and TAP runs, 46 not seen, and the control fault
(``u_tap.mbist_run`` stuck at 1) seen.

Every bad-input case but one failed its check as intended, at both
grades:

=================================== =================================================================
Target                              Last line at 800 MHz (1 GHz the same unless given)
=================================== =================================================================
``scan-check-case``                 SCAN SHIFT FAIL (4 mismatches on chain 0)
``reset-check-case``                RESET CHECK FAIL
``flat-timing-case``                FLAT TIMING FAIL func slow setup -100.0 ps; at 1 GHz it passed,
                                    see below
``drc-nested-case``                 NESTED ABSTRACTS FAIL: 1 markers of the failing rules lie off the
                                    pins of fakeram_256x64
``targets-check-case``              CELL TARGETS FAIL (2)
``targets-band-case``               CELL TARGETS FAIL (1)
``targets-copies-case``             CELL TARGETS FAIL (2)
``netlist-bench-case``              NETLIST BENCH FAIL (12 of 12 runs)
``scan-capture-case``               SCAN CAPTURE CASE PASS: the check failed on the tied clock gate,
                                    test_mode held low, the inverted flop input and the false mask
``footprint-check-case``            FOOTPRINT CASE PASS: the check failed on the moved pin and on the
                                    turned SRAM
``sram-read-logic-case``            SRAM READ LOGIC CASE PASS: the count stopped on the assign
                                    statement and on the cell without LEF pins
``scan-capture-sram-bypass-case``   SCAN CAPTURE CASE PASS: the check failed on the bypass select
                                    tied low and on the removed fold
``bist-test-mode-case``             BIST TEST MODE CASE PASS: the check failed with every bypass held
                                    off
``handoff-check-case``              HANDOFF CASE PASS: the check failed on the bad views
``workload-offsets-case``           WORKLOAD CASE PASS: banks picked by the cycle count fail at some
                                    offsets
``forced-visit-case``               FORCED VISIT CASE PASS: a forced visit that takes a busy bank
                                    cycle, at once or after four, costs the rotating lanes transfers
=================================== =================================================================

The tight-clock case of the flat timing check was the exception. It read
the 800 MHz top's constraints and set the clock to 1,100 ps, which at
1 GHz lengthened the clock by 100 ps, so the check passed on it::

    FLAT TIMING PASS func  slow setup    100.4 ps (0 endpoints violated), hold     22.3 ps (0 endpoints violated)

Commit 2f12089 makes the case source the constraints of the level under
check and take 150 ps off the grade's ``clock_period``. Run again on the
same build, it fails at both grades::

    FLAT TIMING FAIL func  slow setup   -100.0 ps (3345 endpoints violated), hold     25.9 ps (0 endpoints violated): setup violated     (800 MHz)
    FLAT TIMING FAIL func  slow setup   -149.6 ps (10120 endpoints violated), hold     22.3 ps (0 endpoints violated): setup violated    (1 GHz)

The tail-drop count
-------------------

Run 38 saw a bucket of 63 entries with a refill in flight take one more
write, where the interface's tail-drop rule counted every refill read and
not yet inserted. ``bucket_ctrl`` drops a write while the bucket's entries
(writes in the spill buffer included) and the refills still queued for
the insert register reach 64 (``full``, ``crowded``). A refill in the
insert register is not counted: it keeps no slot, since a spill, which
finds the arriving entry in the insert register, cannot put it back, and
it is inserted in the next cycle.

To see this, a scratch copy of the bench printed every write to one of
slice 0's buckets taken at 63 or more by either count, during one review
run (``make review-check``, the copy not committed). Counted over the
run's writes taken at 63 or more:

========================================================= ============
Entries and refills, with and without the insert register Writes taken
========================================================= ============
63 by the interface's text and by the slice               12,430
64 by the text, 63 by the slice                           10,169
63 by the text, 62 by the slice                           5,858
64 or more by the slice                                   0
========================================================= ============

The same run dropped 31,229 writes in slice 0, 27,911 at 64 entries and
3,318 at 63, which ``full`` drops only with a refill queued. No bucket held
more than its 64 slots, so the slice is right and the text was not. The
interface (sections Window and buckets, and Tail drop) now gives the
slice's count and the case of a bucket that holds 63 entries while a refill
read from it sits in the insert register.

CI in two lanes
---------------

CI took 23 to 25 minutes with its eleven steps one after the other, where
the aim is 20. Its steps fall into two groups that share only the macro
views: the bench, the workload offsets, coverage, mutants and the 1 GHz lock
check and offsets, which simulate, and the slice's placement and checks,
equivalence and the early runs, which build layouts. ``make ci``, which
``.ci/run`` calls, now builds the macro views and then runs the two lanes
side by side, each step still on its own, with the mutants on 11 threads
beside the layout lane's four.

From a clean clone of commit 640cb75 with an empty HOME, on the 15 cores
of an otherwise idle machine (``.ci/run`` under ``time``)::

    11 passed, 0 failed

    real    12m33.825s
    user    75m51.241s

============================================ ============ ===============
CI                                           Steps        Time
============================================ ============ ===============
One after the other, commit d509997          11 of 11     23 min 31 s
One after the other, commit df04a39          11 of 11     24 min 58 s
Two lanes, commit 640cb75                    11 of 11     12 min 34 s
============================================ ============ ===============

The simulation lane ended after about 11 minutes, and the layout lane,
whose early runs of the 1 GHz levels come last, set the time. A first try
of the lanes, at commit a2e4622 on a machine loaded with the release runs
(load 22 to 30), passed all 11 steps in 26 min 25 s.

Not run
-------

* A second draw of the tops' DRC windows (``--seed``).
* An RTL rule for design review S12, and a fix of the ECO's size goals.
