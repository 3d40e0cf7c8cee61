Run 37: release 1.5 from a clean checkout, both releases and both grades
=======================================================================

Commands, from a clean clone of commit c430733 with build/ linked to an
empty folder: ``make macro-views sram-bypass-rtl`` (the two targets that
both grades share), then the two targets of ``make -k signoff
SIGNOFF_FLAGS=--record``, ``signoff-grade-800mhz`` and
``signoff-grade-1ghz``, side by side in two make calls with
``SIGNOFF_THREADS=7``; then one ``make -k handoff``; and ``signoff run
... --release`` on all eight configurations, each with its own ``--out``
(build/signoff/NAME.release), on two to four threads each, started as soon
as each configuration's layout stood. The sign-off command was version
1.6d, as in runs 34 and 36. The two grades' makes took 2 h 9 min (800 MHz)
and 2 h 13 min (1 GHz) side by side, ``make handoff`` 16 minutes, and the
release runs 34 to 65 minutes each.

Seven sign-off threads for each grade let the two grades' sign-off runs
share the machine's 15 cores. A first start of the two makes, a minute
before, ran in the project's build folder rather than the clean one and
was stopped within a minute; it changed no committed file.

Each grade's make built release 1.4 from committed files (synthesis,
floorplan to GDS of both levels, the views), ran its sign-off and own
checks, then made the ECO of release 1.5 on those databases and ran the
ECO's sign-off and own checks, as ``make signoff`` does.

Rebuilt as before
-----------------

Every layout came out equal to the project's build of runs 34 (release
1.4) and 36 (release 1.5):

- the synthesized netlists of both levels, of the released and of the
  patched RTL, and the final DEF, netlist and SPEF of all four levels of
  release 1.4 and of all four ECO'd levels of release 1.5, byte for byte
  (``cmp``);
- every GDS, final and ECO'd: KLayout's ``strmcmp`` exits 0 on each pair,
  and a byte comparison with the date stamps of the library and cell
  headers cleared agrees;
- the hand-off views of both releases and both grades (27 each): every
  file but the two GDS byte for byte, and the GDS as above.

``--record`` wrote the figures of all eight configurations into
runs/signoff.csv, and the file came out unchanged: every recorded figure
equals runs 34's and 36's.

Verdicts
--------

::

    SIGNOFF PASS pifo_slice: 28 passed
    SIGNOFF OPEN iller_pifo (not signed off): 28 passed; open: drc
    SIGNOFF PASS pifo_slice_sram_bypass: 29 passed
    SIGNOFF OPEN iller_pifo_sram_bypass (not signed off): 29 passed; open: drc
    SIGNOFF PASS pifo_slice_1ghz: 28 passed
    SIGNOFF OPEN iller_pifo_1ghz (not signed off): 28 passed; open: drc
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 29 passed
    SIGNOFF OPEN iller_pifo_1ghz_sram_bypass (not signed off): 29 passed; open: drc
    SCAN CAPTURE PASS                                 (both releases, both grades)
    NETLIST BENCH PASS (12 runs)                      (both releases, both grades)
    OWN CHECKS PASS                                   (both releases, both grades)
    BIST TEST MODE PASS: with test_mode high the patched RTL fails its BIST   (both grades)
    WORKLOAD OFFSETS PASS: 1 periods, 8 offsets each  (both grades)
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice   (both releases, both grades)
    REVIEW FAIL S12: rank 1,150 behind a front part in any order: worst 47 cycles (limit 10)   (both grades)
    HANDOFF CHECK PASS: 27 views read back            (both releases, both grades)
    FOOTPRINT CHECK PASS                              (release 1.5 against 1.4, both grades)

``make -k`` ended with an error at each grade, on ``review-check`` alone
(design review S12, a known limitation in signoff/pending). Each release
1.4 configuration passed one check more than in run 34: the lock check,
which compared the locked files and passed in every run here, had found no
lock to compare in run 34's checkout and was not applicable there.

The tops' DRC, tried again with the installed version at both releases and
both grades, gave the same 464 M4.W.3 markers, all on the slices' SRAM
pins, so the 'tool:' rows stay::

    fail rule/M4.W.3: 464 of 'M4 vertical width may not be an even integer multiple of its
      minimum width' at (1.51, 131.64) in iller_pifo, ... stock blocks have none [open: tool: ...]

The release runs, each with its own ``--out``::

    SIGNOFF PASS pifo_slice: 29 passed
    SIGNOFF FAIL iller_pifo (not signed off): 29 passed; failed: drc
    SIGNOFF PASS pifo_slice_1ghz: 29 passed
    SIGNOFF FAIL iller_pifo_1ghz (not signed off): 29 passed; failed: drc
    SIGNOFF PASS pifo_slice_sram_bypass: 30 passed
    SIGNOFF FAIL iller_pifo_sram_bypass (not signed off): 30 passed; failed: drc
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 30 passed
    SIGNOFF FAIL iller_pifo_1ghz_sram_bypass (not signed off): 30 passed; failed: drc

A release run allows nothing open, so each top fails on its DRC row alone.
Every record check compared the figures with runs/signoff.csv and passed.

Figures
-------

The sign-off figures equal runs 34 and 36 (release 1.4 and 1.5):

================================ ============ ============ ============ ============
Sign-off figure                  800 MHz, 1.4 800 MHz, 1.5 1 GHz, 1.4   1 GHz, 1.5
================================ ============ ============ ============ ============
Slice setup, SS                  +64.6 ps     +64.8 ps     +60.6 ps     +60.7 ps
Slice hold, FF                   +11.4 ps     +11.4 ps     +9.6 ps      +9.6 ps
Top setup, SS                    +65.9 ps     +62.9 ps     +11.2 ps     +1.2 ps
Top hold, FF                     +7.3 ps      +7.4 ps      +9.0 ps      +9.1 ps
Flat timing, setup and hold      +50.0, +7.5  +50.1, +7.6  +20.0, +7.5  +4.6, +5.6
Cells added by the ECO           \-           333, 1,030   \-           333, 1,142
Slice power                      17.24 mW     17.32 mW     21.77 mW     21.87 mW
Top power                        103.6 mW     104.2 mW     131.0 mW     131.9 mW
Top IR drop, VDD                 1.231%       1.237%       1.538%       1.547%
================================ ============ ============ ============ ============

Scan capture printed the same lines as runs 34 and 36: with the release
1.4 masks 98.4% and 88.5% of the scan flops never masked, and on the ECO'd
netlists with no mask 100% at both levels, with no mismatch.

Beside the make
---------------

On the same clean build, at both grades, after the makes:

::

    SRAM READ LOGIC: slice 0 -> 678 of 678 controlled, 2,815 -> 5,039 of 5,040 observed;
      top 0 -> 4,102 of 4,102 controlled, 2,676 -> 4,880 of 5,286 observed     (800 MHz)
    SRAM READ LOGIC: slice 0 -> 653 of 653, 2,747 -> 5,077 of 5,078;
      top 0 -> 4,189 of 4,189, 2,793 -> 4,955 of 5,363                        (1 GHz)
    SRAM READ LOGIC CASE PASS: the count stopped on the assign statement and on the cell without LEF pins
    SCAN CAPTURE CASE PASS: the check failed on the tied clock gate, test_mode held low, the inverted flop input and the false mask
    SCAN CAPTURE CASE PASS: the check failed on the bypass select tied low and on the removed fold

These are ``make sram-read-logic-sram-bypass``, ``sram-read-logic-case``,
``scan-capture-case`` and ``scan-capture-sram-bypass-case``; each printed
its line at both grades, and the counts equal run 36's.

The comparison with the earlier builds was run by hand, outside make:
``cmp`` on each pair of files, KLayout's ``strmcmp`` on each pair of GDS,
and a byte comparison of each pair of GDS with the twelve date fields of
every library and cell header set to zero. On two different layouts (the
released and the ECO'd slice) ``strmcmp`` exits 1 and the byte comparison
reports a difference.

Not run
-------

``make sram-bypass-paths`` (the slack table of every SRAM pin, run 36),
``make off-chain-faults`` and the bench at more seeds are not part of ``make
signoff`` and were not run again; their netlists and parasitics are byte for
byte those of runs 33, 34 and 36. Shift power and tester patterns were not
run.
