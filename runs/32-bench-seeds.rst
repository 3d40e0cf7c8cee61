Run 32: the bench at eight more seeds
=====================================

Command: ``make bench-seeds CHECK_CPUS=9-14`` on commit 2ad6764, whose RTL,
bench and model are those of release 1.3 (the bench of 914d5d2). The RTL
ran in the simulator alone, without timing, one simulator thread a run and
six runs side by side.

Sign-off runs the bench with its own seeds only, 1 for the workload and
random runs and 2 for random_drops, so every other draw of the bench's
generator was untried. The new target repeats the bench's run list at eight
further seeds, 3, 7, 31, 1009, 65537, 271828, 8675309 and 2147483647, and at
both clock periods, 1.25 ns for the 800 MHz grade and 1.0 ns for the 1 GHz
grade, since ``tck`` keeps its 40 ns and so meets the core clock at another
phase in each. At every seed and period the workload runs at all eight start
offsets, and each of the other eleven entries once with ``+seed`` set. That
makes 152 runs a period and 304 in all.

All 304 runs pass, in 265 s of wall time on six cores (one run of each kind
takes 0.4 to 3.2 s alone)::

    1.0 ns, seed 2147483647, +test=workload +workload_offset=7: PASS
    1.0 ns, seed 2147483647, +test=mbist: PASS
    BENCH SEEDS PASS: 304 runs, 2 periods, 8 seeds

================================ ============= ============= =========================
Run                              1.25 ns       1.0 ns        Stimulus with the seed
================================ ============= ============= =========================
``workload``, offsets 0 to 7     64 of 64      64 of 64      flows and lengths change
``random``                       8 of 8        8 of 8        changes
``random_drops``                 8 of 8        8 of 8        changes
``review``                       8 of 8        8 of 8        latency case only
``flow_write``                   8 of 8        8 of 8        the same at every seed
``overload``                     8 of 8        8 of 8        changes
``idle_flow``                    8 of 8        8 of 8        the same at every seed
``window``                       8 of 8        8 of 8        changes
``config``                       8 of 8        8 of 8        changes
``resets``                       8 of 8        8 of 8        changes
``trst_crossing``                8 of 8        8 of 8        changes
``mbist``                        8 of 8        8 of 8        changes
All                              152 of 152    152 of 152
================================ ============= ============= =========================

There was no failure to trace to a cause. The workload gives the figures of
run 30 at every seed and offset: 3.200 G packets/s at 1.25 ns and 4.000 at
1.0 ns with both lane patterns, 2 transfers lost by the fixed lanes over
forced visits 0 and 1 (at most 1 1 0 0 allowed) and none by the rotating
lanes. Across the seeds ``random`` dequeued 16,369 to 16,732 entries without
a drop, ``random_drops`` dequeued 11,500 to 12,364 and dropped 1,444 to 2,461,
and ``window`` dequeued 20,409 to 21,121 and dropped 670 to 1,185, each with
no error from the model.

The last column was found by comparing the logs of one run kind across the
seeds, and with ``+trace`` where the logs agreed. The workload's log is the
same at every seed, because its counts and figures follow from the lanes'
timing alone, but its trace differs from the first enqueue on. The
``review`` log is also the same at every seed, and its trace differs in the
latency case, the one part of the run that draws from the generator. The
traces of ``flow_write`` and ``idle_flow`` are the same at every seed, so
their 16 runs a period repeat one stimulus and add nothing to sign-off's
run. ``overload`` gave five different logs for eight seeds.

The target was seen to fail on a copy of the bench outside the checkout
that fails ``config`` at seed 7, ends ``mbist`` without a verdict and stops
``window`` with a fatal error after its BENCH PASS line (seeds 3 and 7 at
1.25 ns, 38 runs)::

    1.25 ns, seed 3, +test=window: simulator failed after its verdict
    1.25 ns, seed 3, +test=mbist: no verdict
    1.25 ns, seed 7, +test=config: ERROR cycle 3257: injected failure of config at seed 7
    BENCH SEEDS FAIL: 5 of 38 runs: [1.25 ns, seed 3, +test=window] [1.25 ns, seed 3, +test=mbist] ...

Not run: the netlists at these seeds, periods other than 1.25 and 1.0 ns,
and the runs outside sign-off's list (``review_open``,
``latency_after_refill`` and ``spill_order`` on its own). The stimulus of
``flow_write`` and ``idle_flow`` does not depend on the seed, so for them
this run is a repeat and no more.
