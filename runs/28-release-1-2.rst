Run 28: release 1.2, whole sign-off of both grades and hand-off
===============================================================

Commands, from a clean checkout of commit 5df484e with build/ linked to an
empty folder: ``make -k signoff SIGNOFF_FLAGS=--record``, which built and
signed off the 800 MHz grade and then the 1 GHz grade, ``make handoff`` for
both grades, and ``signoff run ... --release`` on all four configurations,
each with its own ``--out``.

The 800 MHz grade
-----------------

The rebuild gave run 23's layouts, netlists and parasitics byte for byte
(final DEF, netlist and SPEF of both levels compared), and the sign-off
record kept every figure of that grade in runs/signoff.csv.

::

    SIGNOFF PASS pifo_slice: 27 passed
    SIGNOFF OPEN iller_pifo (not signed off): 27 passed; open: drc
    OWN CHECKS PASS
    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10)

The release runs gave SIGNOFF PASS for the slice (28 checks) and SIGNOFF
FAIL for the top on its DRC row (464 M4.W.3 markers on the slices' SRAM
pins, as in runs 20 and 23), since a release run allows nothing open.

The 1 GHz grade
---------------

The rebuild gave run 26's layouts, netlists and parasitics byte for byte,
and the record added the 1 GHz levels' figures to runs/signoff.csv.

::

    SIGNOFF OPEN pifo_slice_1ghz (not signed off): 21 passed; open: bench, coverage, mutants, gatesim,
            power, ir
    SIGNOFF OPEN iller_pifo_1ghz (not signed off): 19 passed; open: bench, coverage, mutants, gatesim,
            power, ir, drc, levels, goals
    figures: ... setup_slack_ns=0.060626 hold_slack_ns=0.009623 ...       (pifo_slice_1ghz)
    figures: ... setup_slack_ns=0.011188 hold_slack_ns=0.009007 ...       (iller_pifo_1ghz)

Every open item follows the workload run, which fails at 1.0 ns for the
bench's reason of run 27, except the top's DRC, the same tool fault as at
800 MHz. The own checks passed but the bench on both netlists, whose
workload run failed and whose eleven other runs passed, and the footprint
check passed on both levels and the bump map. ``make review-check`` gave the
same figures as at 800 MHz (S12 at 47 cycles, S8 to S11 and S13 passing),
and ``make latency-check`` passed. The top's recipe also ran ``make
ir-cells``, which failed because sign-off's IR run of the 1 GHz top did not
run, and with it ``make drc-nested``, which waits for that recipe, was not
made. The release runs gave SIGNOFF FAIL for both 1 GHz levels on the same
items::

    SIGNOFF FAIL pifo_slice_1ghz (not signed off): 22 passed; failed: bench, coverage, mutants,
            gatesim, power, ir
    SIGNOFF FAIL iller_pifo_1ghz (not signed off): 20 passed; failed: bench, coverage, mutants,
            gatesim, power, ir, drc, levels, goals

``make drc-nested GRADE=1ghz`` was then run on the DRC output of the 1 GHz
top's release run, and it passed::

    M4.W.3: 464 markers, 464 on fakeram_256x64 pins inside pifo_slice
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice

The report folder of the 1 GHz top's whole run (build/signoff/iller_pifo_1ghz)
was emptied afterwards by a stray start of the sign-off command in the
release checkout, which was stopped at once. The figures above come from
that run's log and its rows in runs/signoff.csv, and they equal run 26's,
whose report is kept.

Hand-off
--------

``make handoff`` wrote and read back 27 views of each grade, in
build/handoff and build/handoff_1ghz, and ended with HANDOFF CHECK PASS for
both. The 800 MHz views that were compared (the top's LEF, slow Liberty and
functional SDC, the slice's netlist and pin order, and the bump map) equal
run 23's. The pin order and bump map files of the two grades are equal.

Not run: power and IR drop of the 1 GHz grade, which sign-off takes from the
workload run, and any change to the locked bench. The 1 GHz grade's power
and IR figures in the README and the integration notes are estimates.
