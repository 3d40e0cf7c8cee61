Run 34: release 1.4, whole sign-off of both grades and hand-off
===============================================================

Commands, from a clean checkout of commit da2410c with build/ linked to an
empty folder: ``make -k signoff SIGNOFF_FLAGS=--record``, which built and
signed off the 800 MHz grade and then the 1 GHz grade, ``make handoff`` for
both grades, and ``signoff run ... --release`` on all four configurations,
each with its own ``--out``. The sign-off command was version 1.6d, as in
run 30. The whole ran on nine cores.

The release adds the scan capture check to the own checks and the bench at
more seeds beside them, and changes no RTL, script or setting of the flow.
Both grades rebuilt run 30's layouts: the final DEF, netlist and SPEF of all
four levels are equal byte for byte, and so are the 26 hand-off views of
each grade other than the GDS. The GDS files differ only in the date stamps
of their library and cell headers. KLayout's ``strmcmp`` finds the final and
hand-off GDS of all four levels equal to run 30's (exit 0, where it exits 1
on two different layouts), and a byte comparison with the date stamps
cleared agrees. The 25 figures that ``--record`` writes for each
configuration came out equal to run 30's, so runs/signoff.csv is unchanged.

Verdicts
--------

::

    SIGNOFF PASS pifo_slice: 27 passed
    SIGNOFF OPEN iller_pifo (not signed off): 27 passed; open: drc
    SIGNOFF PASS pifo_slice_1ghz: 27 passed
    SIGNOFF OPEN iller_pifo_1ghz (not signed off): 27 passed; open: drc
    SCAN CAPTURE PASS                                 (both grades)
    NETLIST BENCH PASS (12 runs)                      (both grades)
    OWN CHECKS PASS                                   (both grades)
    WORKLOAD OFFSETS PASS: 1 periods, 8 offsets each  (both grades)
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10)
    HANDOFF CHECK PASS: 27 views read back            (both grades)

``make -k`` therefore ended with an error at each grade, on
``review-check`` alone. The top's DRC, tried again with the installed
version, gave the same 464 M4.W.3 markers at both grades, all on the
slices' SRAM pins, so its 'tool:' rows stay.

The release runs, each with its own ``--out``::

    SIGNOFF PASS pifo_slice: 28 passed
    SIGNOFF FAIL iller_pifo (not signed off): 28 passed; failed: drc
    SIGNOFF PASS pifo_slice_1ghz: 28 passed
    SIGNOFF FAIL iller_pifo_1ghz (not signed off): 28 passed; failed: drc

A release run allows nothing open, so each top fails on its DRC row alone.
Their record check compared the figures with runs/signoff.csv and passed.

Scan capture
------------

The own checks now include ``make scan-capture``, on the release's routed
netlists (run 31 describes the check)::

    slice level: 15992 scan flops, 15744 never masked (98.4%), 248 masked (sram_read_data 248); 2046153 captured values compared, 823 x from SRAM read data; 0 flops failed
    top level: 5949 scan flops, 5262 never masked (88.5%), 687 masked (sram_read_data 687); 699532 captured values compared, 61940 x from SRAM read data; 0 flops failed

The 1 GHz grade gave 2,045,846 and 698,578 captured values compared, with
no mismatch. These equal run 31's figures, since the netlists are the same.
Capture found no fault, so no ECO was made.

Not run: the ``--release`` runs do not run the project's own checks, which
ran inside ``make signoff``; ``make scan-capture-case`` and ``make
off-chain-faults`` ran on the same netlists before the release (runs 31 and
33) and not again here.
