Run 20: release 1.0, whole sign-off and hand-off from a clean checkout
======================================================================

Commands, in a fresh clone of commit c70a9e5 with an empty build folder:
``make -k signoff SIGNOFF_FLAGS=--record`` (both levels from the RTL to GDS,
the sign-off command on each, the own checks, ``make latency-check``, ``make
review-check`` and ``make drc-nested``), then ``make handoff``, then
``signoff run signoff/LEVEL.toml --release`` for each level with its own
output folder. The two extra draws of the DRC windows are run 19, on the
same layouts (their DEFs are byte for byte those of this run). Commit
c70a9e5 is the release commit: later commits change documents, run records,
pictures and the pending list, and commit ea3584d writes shared pieces of the
flow and bench once. After that commit both levels were rebuilt in the
project's own checkout: the DEFs, the top's chain file and netlist, the
slice's views and the hand-off Liberty of the top were those of this run byte
for byte, and ``make handoff``, ``make order-check`` and the sign-off bench
passed.

The RTL has the fix of design review S5 and of its review (rows S14 to S17),
the flow the changes of run 17, and the bench the tests of runs 16 and 18.

Results
-------

============================ ======================== ========================
Figure                       pifo_slice               iller_pifo
============================ ======================== ========================
Verdict                      SIGNOFF PASS, 27 checks  SIGNOFF OPEN, 27 checks
                                                      pass, drc open on its
                                                      pending row
Setup, SS, every mode        +64.6 ps                 +65.9 ps
Hold, FF, every mode         +11.4 ps                 +7.3 ps
Placed cells                 22,437                   31,943
Registers                    3,998                    6,017
Cell area                    3,557 um2                5,026 um2
Clock arrival, skew at SS    167.4 ps, 12.8 ps        310.4 ps, 21.3 ps
Power, workload's sustained  17.2 mW (10.0 in SRAMs)  103.0 mW (89.0 in slices
phase                                                 and banks)
Static IR drop, VDD and VSS  0.196%, 0.184%           1.225%, 1.122% (limit
                             (limit 0.5%)             1.9%), at the bumps
Mutants, all and control     27 of 30, 19 of 20       28 of 30, 18 of 20
Lines, branches              100%, 99.3%              99.6%, 96.7%
DRC                          clean                    464 M4.W.3, all on the
                                                      SRAM pins in the slices
Wire                         203 mm                   454 mm
============================ ======================== ========================

Both levels together drop 1.25 x (1.225% + 0.196%) = 1.78% on VDD and
1.25 x (1.122% + 0.184%) = 1.63% on VSS at 1.25 times the workload's power,
against 3%. The worst 48 um bump cells are B2_3 (VDD, 1.225%) and B3_3 (VSS,
1.122%), beside the bank columns. Power and drop are now taken over the
workload run's sustained phase (1,213.8 to 6,338.8 ns), which the run marks,
so the slice's figure rose from run 15's whole-run 16.8 mW to 17.2 mW.

Lines from the reports::

    SIGNOFF PASS pifo_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    drc open rule/M4.W.3 464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1.51, 131.64) in iller_pifo, ...
    SIGNOFF OPEN iller_pifo (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    HANDOFF CHECK PASS: 27 views read back

The lock check is not applicable in the clone, which has no locked copy
beside it. In the project's own checkout it passes.

Own checks and review cases
---------------------------

Scan shift through all 22 chains (the slice's four of at most 1,000 flops,
the top's six of 989 to 992) passed on the routed netlists, and so did the
four-state reset check on the RTL and both netlists. Flat timing passed in
all three modes: setup +50.0 ps at SS, hold +7.5 ps at FF. The SLVT shares
are 0.6% and 3.9%, the slice's outline 90.72 x 136.08 um at 55.0%. ``make
latency-check`` passed.

Two failed, and both stand in signoff/pending:

* The cell-count check: 121,691 placed cells over all levels (4 x 22,437 +
  31,943) against the 122,000 that it holds as a floor, 309 short (0.3%).
  Run 15 had 131,885, and run 17 removed the top's buffers that no limit
  asked for. No logic is added to reach a size.
* ``make review-check`` on S12 alone (rank 1,150 on ``deq`` 47 cycles after
  its transfer, against 10); S8 to S11 and S13 passed.

Top cells by step
-----------------

========================== =========== =========== ===========
Class (make cell-classes)  Run 15,     Run 20,     Run 20,
                           final       placed      final
========================== =========== =========== ===========
Synthesized logic          24,126      26,295      25,977
Clock tree                 427         \-          474
Hold buffers               6,737       \-          1,481
Slew, load, wire length    7,675       58          35
Setup repair               2,573       2,934       3,188
Port buffers               494         516         516
Scan and test enable trees 105         272         272
Total                      42,137      30,075      31,943
========================== =========== =========== ===========

=========================== ============ ============
Top                         Run 15       Run 20
=========================== ============ ============
Hold, FF, func/mbist/shift  +8.6 ps      +7.3 ps
Setup, SS                   +62.0 ps     +65.9 ps
Wire                        490 mm       454 mm
IR drop, VDD / VSS          1.214/1.119% 1.225/1.122%
=========================== ============ ============

Mutants
-------

The slice's draw is that of run 16: the spill buffer six deep catches the
drain compare, and the three survivors and one equivalent are those shown
equal at the ports there. The top's draw holds one new survivor in the
rewind lane: ``request_valid && request_scrub`` stuck at 0 in
``scrub_next``, so free scrub visits stay on flow 0. No test at the ports can
tell it from the design. A visit only sets a tag that counts as behind V to
V, and such a tag already acts as V in every operation (the start of a finish
tag, the floor of a rewind), so a visit changes nothing at the ports unless
a word would otherwise go unvisited for 17,895,767 cycles and alias. The
forced visits reach every word within 8,388,624 cycles on their own, so the
free visits only shorten that time. The other top survivors are run 16's.

Release runs
------------

Lines from the ``--release`` runs::

    SIGNOFF PASS pifo_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL iller_pifo (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run cannot pass while its DRC row stands, since a release
run fails on any open item; the markers are the 464 of the run above.

Not run here: a DRC of the merged GDS with the SRAMs' pins drawn (the kit
has no layout for them), a gate-level BIST run with both routed netlists
together (each level's run takes the other level as RTL), timing of the
SRAMs and banks beyond their typical views (estimates), and a capture run
with ``test_mode`` high on a netlist.
