Run 29: rotating lanes that do not follow the bench's cycle count
=================================================================

Commands: the bench's ``+test=workload`` in the simulator alone, on the
release RTL, at every start offset from 0 to 7 (``+workload_offset``) and
at the periods of run 27's sweep, once with the bench of release 1.2 and once
with the mended bench; ``make workload-offsets``, ``make
workload-offsets-case`` and ``make forced-visit-case``; sign-off's
``--only bench``, ``--only mutants`` and ``--only power,ir`` runs on the
layouts of run 28, each with its own ``--out``. Commits ea95adb, 914d5d2 and
c7d3905.

Cause
-----

Run 27 found that the workload's rotating lanes picked each descriptor's
bank from the bench's cycle count, in the cycle in which the lane first
offered it. A fixed lane that had lost its one allowed transfer at a forced
visit still held a fixed-bank descriptor at the switch to rotating lanes,
and whether that met a rotating one followed the cycle count modulo 8. A
lane that lost its bank kept it, and the lane below asked for the same bank
in the next cycle, so the collision moved from lane to lane for the rest of
the run.

To show the phase alone, the release 1.2 bench was given the start offset
and nothing else. It then passes at exactly one offset in eight at every
period, and the offset that passes moves with the period:

========= ======================= ======================= =================
Period    Release 1.2, offset 0   Release 1.2, 8 offsets  Mended, 8 offsets
========= ======================= ======================= =================
0.8 ns    fail                    1 pass                  8 pass
0.9 ns    pass                    1 pass                  8 pass
0.95 ns   fail                    1 pass                  8 pass
1.0 ns    fail                    1 pass                  8 pass
1.05 ns   fail                    1 pass                  8 pass
1.1 ns    fail                    1 pass                  8 pass
1.2 ns    fail                    1 pass                  8 pass
1.25 ns   pass                    1 pass                  8 pass
1.3 ns    fail                    1 pass                  8 pass
1.5 ns    fail                    1 pass                  8 pass
========= ======================= ======================= =================

The column for offset 0 repeats run 27. At 1.25 ns the old lanes fail at
offsets 1 to 7 in two ways: the rotating stretch over forced visits loses
about 3,640 transfers on one lane, or the first rotating stretch drops
entries (1, 2 or 7).

Fix
---

We used both ways that keep the phase out. At each switch from fixed to
rotating lanes the bench lets every queued fixed descriptor go, then starts
all four lanes together, and each lane takes its next bank from its own
count of rotating descriptors. Lanes in step hold four consecutive banks,
so four banks and four slices, and each lane visits every bank. A lane that
loses a transfer now meets the lane below it for a few cycles and no more
(four transfers for each stolen read in the cases run), and any such loss
still fails the run.

The first try kept the first rotating stretch at the backlog that the
warm-up leaves, about 160 entries a slice. The stimulus is now the same at
every offset and period, and in it one bucket of slice 0 reached 64 entries
and dropped an entry (cycle 4,152, bucket 3, the bucket just above the
window)::

    ERROR cycle 5125: rotating lanes did not sustain 4 packets a cycle: 7996 enqueues, 8000 dequeues, 1 drops in 2000 cycles

The old lanes also dropped entries in that stretch at some offsets. The switch
therefore also waits until every slice holds fewer than a window and a
bucket's worth of entries (96), as the long stretches across forced visits
already do. It waits 69 cycles at the first switch and none at the second,
and both waits fall outside the measured stretches. The measured stretches
keep their 2,000 and 16,384 cycles and their bars.

==================================== ====================== ======================
Workload run                         Release 1.2 bench      Mended bench
==================================== ====================== ======================
1.25 ns, offsets passing             1 of 8                 8 of 8
1.0 ns, offsets passing              1 of 8                 8 of 8
``throughput_gpps``                  3.200 (1.25 ns)        3.200, and 4.000 at 1.0 ns
Fixed lanes over forced visits       1 1 0 0 lost, allowed  1 1 0 0 lost, allowed
Rotating lanes over forced visits    0 (1.25 ns)            0 at every offset
Power window, 800 MHz                1,213.8 to 6,338.8 ns  1,213.8 to 6,426.2 ns
==================================== ====================== ======================

``make workload-offsets`` runs the eight offsets at the grade's period, and
CI runs it for both grades. ``make workload-offsets-case`` puts the old lane
pick back into a copy of the bench (tests/cases/workload_lanes_by_cycle) and
must fail, and it does at offsets 1 to 7 at 1.25 ns.

The forced-visit check
----------------------

A forced visit must wait up to eight cycles for a cycle in which no lane
wants its bank. ``make forced-visit-case`` runs the workload on two copies of
``drop_merge`` (tests/cases/forced_visit_takes_busy_bank). In one the visit
never gives way, in the other it becomes urgent after four cycles. Both fail
on the rotating lanes::

    ERROR cycle 38211: rotating lanes: lane 1 lost 2 transfers over forced visits 2 and 3, at most 0 allowed
    ERROR cycle 38211: rotating lanes: lane 0 lost 2 transfers over forced visits 2 and 3, at most 0 allowed

The second copy came from the review below. With the first mended bench the
lanes wanted the visit's bank only in the visit's first two waiting cycles,
so that copy passed, as it did with the old bench. The lanes' base is now
set for each of the two visits, so that the bank is wanted in the first
four cycles in which the visit waits. A monitor at the bank arbiter showed
both visits yielding for four cycles and reading in the fifth. A visit that
becomes urgent after five to seven cycles still finds the bank free, and
the bench cannot tell it from the design.

Review of the changed lanes
---------------------------

The mended bench was read against the specification alone, without this
record, and cases were worked through the switch, the wait, a lost transfer,
the base of the forced stretches and the offset, each with faulty copies of
the RTL run on both benches at 1.0 and 1.25 ns.

========================================= ========== ==========================================
Finding                                   Severity   What followed
========================================= ========== ==========================================
A visit that becomes urgent after four    medium     Base set for each visit, second patch in
cycles passed both benches                           the forced-visit case, both fail now
A bucket that drops four slots early      low        Not changed. The overload, flow_write and
passed the new workload run and failed               window runs fail on it, because the new
the old one, whose rotating stretch ran              rotating stretch no longer fills a bucket
at 62 entries                                        past 41
The comment on the wait claimed that no   low        Comment reworded. The same claim in the
bucket can fill below 96 entries, which              forced stretches' comment is left as it was
holds only with a full window
========================================= ========== ==========================================

Cases that found nothing: a visit that never waits and one that becomes
urgent after two cycles fail both benches; a rewind read that ignores the
lanes' write-backs fails both; round-robin pointers frozen in the slice
crossbar or the bank arbiter pass both workload runs, because neither
workload makes lanes contend, and they were not run through the other
tests in this review.

Mutants
-------

Sign-off's mutant runs with the bench of ea95adb gave the slice 27 of 30 (90%)
and 19 of 20 of control (95%), the survivors of run 16. The block gave
27 of 30 (90%) and 18 of 20 (90%), within the bars of 85% and 70%, and one
survivor more than before: mutant 30, ``from_direct[0]`` held at 0 in
``pass_ready`` of slice 0 (``bucket_ctrl.sv:526``). It stops a direct write
to an empty lowest bucket from passing straight to the insert register. The
entry is then read through the refill stages instead, and reaches the
window later, within the specification's refill bound, and the
RTL's own assertions pass on it in the workload, random, window and review
runs. It changes which of two entries dequeues first where the
specification leaves that free, and the model accepts both orders (slice 0,
with the mutation in all four slices)::

    design   879 deq0 handle 940 flow 352 rank 0x020cc
    mutant   879 deq0 handle 892 flow 952 rank 0x021b4

The old bench caught it at 1.25 ns only because its first rotating stretch
dropped an entry with the mutant and not without it. With the lanes in step
and the backlog of 160 kept, the design drops once in that stretch and the
mutant never does, so a drop cannot tell them apart. We found no test of the
specification that does, and the mutant stays a survivor with this reason.
Run 30 repeats both mutant runs with the final bench.

The 1 GHz grade on run 28's layouts
-----------------------------------

The bench passed at 1.0 ns (all 16 items), and sign-off's power and IR runs
measured the slice at 21.77 mW with 0.241% and 0.225% of drop (VDD, VSS),
and the top's own cells and banks at 43.96 mW with 1.266% and 1.204%. The
top's run found no slice report beside it and counted the slices at their
Liberty power, so its drop is low here. Run 30 gives the figures of the
release run.

Not run: the bench with seeds other than its own, and offsets beyond the
workload run.
