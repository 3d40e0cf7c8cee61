Run 14: the new spill buffer flood fails in the sign-off bench's simulator
==========================================================================

Commands: ``make -k signoff SIGNOFF_FLAGS=--record`` at commit a5dc9a1, after
the fixes of run 13 and the new directed tests (spill buffer flood, put-back
of a refill taken from a write, S13).

The slice's run ended SIGNOFF FAIL with bench, coverage, mutants and
gate-level runs failing, so make did not start the top's run, which waits for
the slice's. Every failure was the review run's new spill buffer flood::

    fail run/test=review: BENCH FAIL, after: ERROR cycle 199937: spill buffer flood, delay 0: handle 41885 left deq0 out of order (place 92 of 14 expected after place 143)

The same run had passed in the project's own simulator (``make
order-check`` and the review run alone). The bench's simulator for sign-off
gave the same error with the same handle at every delay, and a small test
showed why: it mixes up the elements of an array of queues when pushes to
different elements alternate inside one loop, so each flow's list held the
handles of other flows. The flood's handles now stand in two flat queues with
their flow's number (commit a802cd1), and the review run passes in both
simulators. The design was not changed. The other arrays of queues in the
bench are filled one element at a time or from a called task, where the
small test found no mix-up.

The slice's other 24 checks passed, and so did the own checks (scan shift, reset outputs, flat
timing with hold +9.7 ps at FF and +28.7 ps at SS, cell targets with 131,885
cells, outline and utilization) and ``make latency-check`` passed. ``make
review-check`` failed only on S12, as listed.
