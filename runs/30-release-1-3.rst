Run 30: release 1.3, whole sign-off of both grades and hand-off
===============================================================

Commands, from a clean checkout of commit c7d3905 with build/ linked to an
empty folder: ``make -k signoff SIGNOFF_FLAGS=--record``, which built and
signed off the 800 MHz grade and then the 1 GHz grade, ``make handoff`` for
both grades, and ``signoff run ... --release`` on all four configurations,
each with its own ``--out``. The sign-off command was version 1.6d, as in
run 28.

Both grades rebuilt run 28's layouts, netlists and parasitics byte for
byte (final DEF, netlist and SPEF of all four levels compared), so timing,
cells, clock trees, DRC and LVS repeat run 28's. What is new comes from the
mended testbench of run 29.

Verdicts
--------

::

    SIGNOFF PASS pifo_slice: 27 passed
    SIGNOFF OPEN iller_pifo (not signed off): 27 passed; open: drc
    SIGNOFF PASS pifo_slice_1ghz: 27 passed
    SIGNOFF OPEN iller_pifo_1ghz (not signed off): 27 passed; open: drc
    OWN CHECKS PASS                                   (both grades)
    WORKLOAD OFFSETS PASS: 1 periods, 8 offsets each  (both grades)
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10)

``make -k`` therefore ended with an error at each grade, on
``review-check`` alone. The top's DRC gave the same 464 M4.W.3 markers at
both grades, all on the slices' SRAM pins, with the installed version of the
command tried again, so its 'tool:' rows stay. The 1 GHz grade's own checks
now include the bench on both routed netlists (12 runs) and the drop per bump
cell, which both pass.

The release runs, each with its own ``--out``::

    SIGNOFF PASS pifo_slice: 28 passed
    SIGNOFF FAIL iller_pifo (not signed off): 28 passed; failed: drc
    SIGNOFF PASS pifo_slice_1ghz: 28 passed
    SIGNOFF FAIL iller_pifo_1ghz (not signed off): 28 passed; failed: drc

A release run allows nothing open, so each top fails on its DRC row alone.

Figures
-------

============================== ================ ================ ================
Figure                         800 MHz, run 28  800 MHz, run 30  1 GHz, run 30
============================== ================ ================ ================
Workload window                1,213.8 to       1,213.8 to       1,024 to
                               6,338.8 ns       6,426.2 ns       5,194 ns
``throughput_gpps``            3.200            3.200            4.000
Across forced visits, fixed    3.1999 (2 lost)  3.1999 (2 lost)  3.99988 (2 lost)
Across forced visits, rotating 3.200 (0 lost)   3.200 (0 lost)   4.000 (0 lost)
Slice power                    17.22 mW         17.24 mW         21.77 mW
Block power                    103.0 mW         103.6 mW         131.0 mW
Slice drop, VDD and VSS        0.196%, 0.184%   0.196%, 0.184%   0.241%, 0.225%
Top drop, VDD and VSS          1.225%, 1.122%   1.231%, 1.126%   1.538%, 1.413%
Both levels at 1.25 x power    1.78%, 1.63%     1.78%, 1.64%     2.22%, 2.05%
Slice mutants, all and control 27/30, 19/20     27/30, 19/20     27/30, 19/20
Block mutants, all and control 28/30, 18/20     27/30, 18/20     27/30, 18/20
Block lines and branches       99.6%, 96.7%     99.6%, 96.7%     99.6%, 96.7%
Slice lines and branches       100%, 99.3%      100%, 99.3%      100%, 99.3%
============================== ================ ================ ================

The 800 MHz window grew by the 70 cycles in which the lanes wait for the
backlog to fall at the first switch, and the power moved by less than 1%.
The 1 GHz drops met their shares with the 800 MHz grid and bumps, as the
estimate of run 28 had put them (1.53% and 1.40% at the top, 2.22% and
2.04% over both levels), so the grid needed no change. The new block
survivor is mutant 30 (run 29).

Hand-off
--------

``make handoff`` wrote and read back 27 views of each grade::

    HANDOFF CHECK PASS: 27 views read back

Every view but the GDS files equals run 28's at both grades.

Not run: an ECO, a change of the grid, and a second or third attempt at
anything, since every check but the two known items passed at the first
run.
