Run 41: round robin of the drop notices
=======================================

The bench of commit 7430ca3 did not catch a fault in ``drop_merge``: the
notice pointer moving on only in cycles without a notice load, rather than
in the cycles with one (``if (!(notice_load))`` for ``if (notice_load)``).
The rewind lane then keeps taking notices from one slice while it has any,
and another dropping slice waits. Each notice still leaves once and
rewinds its flow, which is all that the bench checked, and the interface
did not say in which order the notices of several slices are taken. We
ran that bench's overload run on the fault, which passed at both periods,
and none of its other runs.

We added the order to the interface's conflicts table (round robin over
the slices, starting after the slice of the last notice taken, so that k
slices that keep notices waiting take turns on the ``drop`` port) and a
check of it to the bench's overload run. That run holds ``deq0_ready`` and
``deq1_ready`` low, then all four, while every lane sends into the held
slices. In its measured 300 cycles, from cycle 400 of the stretch, the
bench now logs the slice of every notice (the slice that the model gave
the packet) and requires each to be the one after its predecessor among
the dropping slices. No RTL changed. ``make drop-turns-case`` runs the
overload run on a copy of ``drop_merge`` with the fault
(tests/cases/drop_pointer_held) and passes only when the run fails with
the new error line.

The bench and the RTL ran in the simulator without timing, at commit
91c2297 (the bench's change) from the checkout::

    make drop-turns-case
    make bench-seeds BENCH_SEEDS="1 2" BENCH_SEED_JOBS=13
    make bench-seeds BENCH_SEED_JOBS=14
    make bench-seed-run BENCH_SEED_ARGS="+test=overload +seed=S" PERIOD_NS=P

The second ``make bench-seeds`` ran at its own eight seeds, 304 runs in
4 min 38 s, and the last command at those seeds and seed 1, at 1.25 and
1.0 ns. The design gives the same order at every seed and period::

    overload with 2 slices: 300 drops in 300 cycles
    overload with 2 slices: drop port slices 0 1 0 1 0 1 0 1 0 1 0 1 0 1 0 1 0 1 0 1 0 1 0 1 ...
    overload with 4 slices: 300 drops in 300 cycles
    overload with 4 slices: drop port slices 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3 ...

and the faulty copy, at 1.25 ns::

    overload with 2 slices: drop port slices 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 ...
    ERROR cycle 1211: overload with 2 slices: 299 of 299 notices on the drop port broke the round-robin order of the slices
    overload with 4 slices: drop port slices 0 0 1 1 1 1 1 1 1 1 1 1 0 0 0 0 0 0 0 0 0 0 1 1 ...
    ERROR cycle 2180: overload with 4 slices: 284 of 299 notices on the drop port broke the round-robin order of the slices
    BENCH FAIL

=============================================== ================ ===================
Run                                             Before (7430ca3) After (91c2297)
=============================================== ================ ===================
Design, overload run, 9 seeds, both periods     not run          18 of 18 pass
Design, every run, seeds 1 and 2, both periods  not run          76 of 76 pass
Design, ``make bench-seeds``, 8 seeds           not run          304 of 304 pass
Faulty copy, overload run, 1.25 and 1.0 ns      both pass        both fail, 299 and
                                                                 284 of 299 out of
                                                                 turn
=============================================== ================ ===================

With two slices held the faulty copy never took a notice of slice 1 in the
window, so its notices waited until the lanes stopped. The check needs
every dropping slice to keep a notice waiting in the top. The bench cannot
see that at the ports, but the overload gives it. Every held slice is
offered an entry in every cycle and drops each one that it takes, while
the rewind lane takes one notice a cycle from all of them together, so
notices back up in every held slice.

CI from a clean clone of commit fcb94f5 with an empty HOME, on the 15
cores of an otherwise idle machine, passed 11 of 11 steps in 20 min 55 s.
The sign-off bench passed all 16 items in 106 s, and sign-off's mutants
kept their figures, 27 of 30 and 18 of 20 killed. The five survivors are
block mutants 6, 21, 30, 93 and 101, each of which the README's Status
lists with its reason (runs 16, 20 and 29)::

    PASS  bench        16 of 16 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 508 s
    11 passed, 0 failed
    real    20m54.691s

The layout lane set the time, as in run 39, and its early runs of the
slice took 315 s and 345 s at the two grades. From a clean clone of commit
7430ca3, the commit before the change, CI on the same machine passed 11 of
11 steps in 20 min 23 s (bench 111 s, mutants 529 s), so the time over the
aim comes from the machine and not from the new check. At commit 8abc7ed,
which adds this record, CI passed 11 of 11 steps in 20 min 13 s.

Not run: ``make signoff`` and the bench on the netlists. The random_drops
run has notices of several slices too, but it cannot tell from the ports
which slices have notices waiting, so it does not check their order.
