Run 21: three attempts at the smallest-rank latency of design review S12
=========================================================================

In release 1.0 an enqueue that carries the smallest rank of its slice and
lies at or above the boundary joins its bucket's tail. In design review S12
(G = 10, rank 1,100 and twenty 1,900s written to bucket 1 while bucket 0 is
the lowest) bucket 1 becomes the lowest with all of them in a front part in
any order, the boundary stays at 1,100 until that front part has been
refilled, and a new rank 1,150 reaches ``deq`` up to 47 cycles after its
transfer, against 10. We tried three rules that raise the boundary over such
a front part. Each keeps every rule of the interface and only adds a raise
of ``boundary`` in cycles where those rules leave it alone, so each would go
into the released slice as new registers and a new next state for one
register.

Each attempt is a patch on the release RTL, bench and interface, built from
commit e55380e in a checkout of its own. Commit fa2e226 holds the three
patches in eco/. None is shipped (below), and a later commit removes them.

The rules
---------

Attempt 1, ascending minima. For the lowest bucket and the bucket that will
become the lowest next, the slice keeps the entries that are smaller than
every entry behind them, with their slots, two deep. A tail write drops the
listed entries at or above its rank and is appended, a spill at or below the
first rank goes in front, and the first entry leaves when the refill of its
slot is inserted. The first rank is then the exact smallest rank left. An
entry that finds the list full is left out and the list is marked over.

Attempt 2, sub-range counts. Two trackers each count the entries of one
bucket in eight sub-ranges of 2^(G-3) ranks, up on a write and down on a
refill insert. The boundary rises to the lower edge of the lowest occupied
sub-range of the lowest bucket.

Attempt 3, the smallest ranks. For the lowest and the next bucket the slice
keeps the two smallest ranks written since the bucket was empty and a floor
at or below every other rank. A refill insert removes a member of equal rank,
and the boundary rises to the smallest member left, or to the floor once the
set is empty.

A bucket is tracked only from a write that finds it empty, and an untracked
bucket that becomes the lowest keeps the release rule in all three.

Cost
----

Synthesis with the release settings, then the floorplan and placement of the
slice. None of the three passes the committed floorplan step: "no outline
within 1.5 points of 54 % utilization puts the monitor sites on the bump
array". The placement figures come from one run each with that step
loosened, which was not committed: attempt 1 with the monitor offset limit
at 30 um (outline 92.18 x 138.78 um), attempt 2 at 55% utilization (90.774 x
136.620 um) and attempt 3 at 55.6% (90.666 x 136.080 um).

============================ ========== =========== =========== ===========
Slice                        Release    Attempt 1   Attempt 2   Attempt 3
============================ ========== =========== =========== ===========
Synthesized cells            19,318     20,975      20,269      20,679
Flops                        3,998      4,124       4,118       4,151
New flops                    \-         126         120         153
Synthesized area (um2)       5,708.9    5,891.6     5,824.1     5,873.1
Placed cells                 20,949     22,699      21,896      22,297
Setup WNS at SS, placed      +30.2 ps   +42.2 ps    +52.6 ps    +16.7 ps
============================ ========== =========== =========== ===========

No path through the new logic is among the ten worst of any placement. The
setup figures move with each placement's own outline, so they show only
that the new logic is not on a critical path.

Latency
-------

Each attempt's bench adds a random sweep of front parts in any order and a
case built to defeat its rule to the review run (``make review-check``), and
we ran each attempt's RTL, and the release RTL, with all three benches. A
random case is judged only where the probe held the smallest rank of its
slice. Attempt 1's sweep draws 600 front parts of 1 to 30 ranks from 1,100 to
2,000 with a probe just above one of them, attempt 2's draws 600 with up to
four ranks below the probe and up to 40 above it, and attempt 3's draws 2,000
with up to four ranks from 1,100 to 1,300 and up to 36 from 1,400 to 2,000.

============================ ========== =========== =========== ===========
Case, worst cycles (late)    Release    Attempt 1   Attempt 2   Attempt 3
============================ ========== =========== =========== ===========
S12, 12 timings              47 (11)    10 (0)      10 (0)      10 (0)
Sweep 1, 37 judged           10 (0)     10 (0)      10 (0)      10 (0)
Sweep 2, 19 judged           79 (14)    51 (8)      51 (11)     51 (7)
Sweep 3, 1,208 judged        23 (3)     13 (1)      10 (0)      10 (0)
Untracked lowest, 16         49 (16)    49 (16)     49 (16)     49 (16)
Two ranks in one sub-range   48 (12)    10 (0)      48 (12)     10 (0)
Stale floor, 12              47 (11)    47 (11)     10 (0)      47 (11)
============================ ========== =========== =========== ===========

The untracked case writes 2,100 and twenty 2,900s to bucket 2 while it is
the next bucket, then 1,100 to the empty bucket 1, which takes over the
tracking, so bucket 2 later becomes the lowest untracked. The sub-range case
puts 1,151 beside the probe's 1,150. The stale-floor case writes 1,100, 1,300
and 1,200, then twenty 1,900s, and sends 1,350 once 1,100 and 1,200 have
left. Attempt 1 misses it too, because its two-deep list runs over at the
first 1,900 and is empty once 1,100 and 1,200 have left.

Lines from the review runs, each attempt's RTL with its own bench::

    REVIEW PASS S12: rank 1,150 behind a front part in any order: worst 10 cycles (limit 10), late at 0 of 12 timings at which it held the smallest rank
    REVIEW FAIL S12D: rank 2,150 in a bucket that became the lowest untracked: worst 49 cycles (limit 10), late at 16 of 16 timings at which it held the smallest rank
    REVIEW FAIL S12R: random front parts in any order: 600 draws, probe held the smallest rank at 19, worst 51 cycles (limit 10), late at 11
    REVIEW FAIL S12B: rank 1,350 above a stale floor of 1,300: worst 47 cycles (limit 10), late at 11 of 12 timings at which it held the smallest rank

S8 to S11 and S13 pass with all three. Each attempt passed the whole
sign-off bench on its own RTL (``signoff run --only design,bench``: 16 of 16
items, the twelve runs), ``make order-check`` and ``make latency-check``, and
no order error or shadow assertion fired in any run.

Decision
--------

Every attempt meets the limit in the S12 case, and none meets it in every
case. Each misses where its bucket became the lowest untracked, and in at
least one random sweep. The best is attempt 3, late in 7 of 1,264 judged
random cases and at 47 to 49 cycles in two of the three built cases, with
attempt 1 close behind.

None is worth an ECO on the released slice, because the slice cannot carry
its cost:

* Scan. The slice's four chains hold 1,000, 1,000, 1,000 and 998 flops, so
  two more flops fit at 1,000 a chain. The attempts add 120 to 153, and a
  fifth chain needs a new pair of pins, which the released slice's pins and
  pin order do not allow.
* Utilization. The released slice is placed at 55.0% (3,445 um2 of cells
  and 2,809 um2 of SRAMs in 11,372 um2), against the plan's 54% within 1.5
  points, which leaves about 57 um2. The attempts add 115 to 183 um2 of
  synthesized area, which puts the slice at 56.0% to 56.6% in its released
  outline.

What limits the rule itself is the SRAM, as before: a bucket is a queue read
at its head, so the smallest rank of a front part in any order must be kept
from write time, for every bucket that can become the lowest. Two tracked
buckets leave a third one untracked, and each tracker costs 60 to 75 flops.

Design review S12 stays a known limitation at 47 cycles in the release, in
signoff/pending with the best figure of the three.

Not run: equivalence, gate-level simulation, mutants, clock tree, routing or
sign-off of any attempt, a list three deep for attempt 1 on the last draw,
and three smallest ranks for attempt 3. The placements used outlines that
the committed floorplan step does not give.
