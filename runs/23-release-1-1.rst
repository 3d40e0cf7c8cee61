Run 23: release 1.1, whole sign-off and hand-off from a clean checkout
======================================================================

Commands, in a fresh clone of commit 23d2632 with an empty build folder:
``make -k signoff SIGNOFF_FLAGS=--record`` (both levels from the RTL to GDS,
the sign-off command on each, the own checks, ``make latency-check``, ``make
review-check`` and ``make drc-nested``), then ``make handoff``, then
``signoff run signoff/LEVEL.toml --release`` for each level with its own
output folder.

Release 1.1 keeps the design of release 1.0. Its RTL, constraints and flow
are those of commit c70a9e5, and it changes the project's cell-count check to
the band of run 22. Run 21 tried three rules for design review S12, and none
fits the released slice, so no ECO was made (run 21).

Results
-------

Both levels were rebuilt from the RTL and gave run 20's layouts again. The
final DEFs, netlists and the slice's Liberty views are those of run 20 byte
for byte, and the hand-off GDS files differ from run 20's only in their
BGNLIB and BGNSTR records, which hold the time of writing. Every figure of
both sign-off reports equals run 20's but the simulators' run times, so
``--record`` left runs/signoff.csv as it was.

============================ ======================== ========================
Figure                       pifo_slice               iller_pifo
============================ ======================== ========================
Verdict                      SIGNOFF PASS, 27 checks  SIGNOFF OPEN, 27 checks
                                                      pass, drc open on its
                                                      pending row
Setup, SS, every mode        +64.6 ps                 +65.9 ps
Hold, FF, every mode         +11.4 ps                 +7.3 ps
Placed cells                 22,437                   31,943
Static IR drop, VDD and VSS  0.196%, 0.184%           1.225%, 1.122%
DRC                          clean                    464 M4.W.3, all on the
                                                      SRAM pins in the slices
============================ ======================== ========================

Lines from the reports::

    SIGNOFF PASS pifo_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iller_pifo (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    HANDOFF CHECK PASS: 27 views read back

The lock check is not applicable in the clone, which has no locked copy
beside it. In the project's own checkout ``signoff lock`` passes (27 locked
files).

The top's DRC row, a fault of the sign-off command, was tried again with the
installed sign-off version: once on the project's own layouts (``--only
drc``) and once in this run. Both found the same 464 M4.W.3 markers on the
SRAMs' M4 supply pins inside the slices, which sign-off draws only at the
level that places them, so the row stands.

Own checks and review cases
---------------------------

``make own-checks`` passed: scan shift through all 22 chains, the four-state
reset check, flat timing in three modes (setup +50.0 ps at SS, hold +7.5 ps at
FF) and the targets, now with the cell band::

    PASS slices      4 placed at the top (plan 4)
    PASS all levels  121691 cells (4 x 22437 + 31943), -0.3 % from 122000, band 118096 to 125904
    OWN CHECKS PASS

``make latency-check`` passed. ``make review-check`` failed on S12 alone, as
in run 20, and S8 to S11 and S13 passed::

    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10), late at 11 of 12 timings at which it held the smallest rank

Release runs
------------

Lines from the ``--release`` runs::

    SIGNOFF PASS pifo_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL iller_pifo (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run cannot pass while its DRC row stands, since a release
run fails on any open item. Its markers are the 464 of the run above.

Not run here: a DRC of the merged GDS with the SRAMs' pins drawn (the kit
has no layout for them), a gate-level BIST run with both routed netlists
together (run 24 made it afterwards on this run's netlists), timing of the
SRAMs and banks beyond their typical views (estimates), and a capture run
with ``test_mode`` high.
