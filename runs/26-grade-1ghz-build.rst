Run 26: the 1 GHz grade built to GDS, attempt 1
===============================================

Commands: ``make GRADE=1ghz pifo_slice_1ghz-final iller_pifo_1ghz-final``,
then ``make GRADE=1ghz own-checks``, the sign-off command on both 1 GHz
levels and ``make GRADE=1ghz handoff-grade``, on commits 74dbb7c to 240d679
(the grade's structure, its synthesis settings and its pins). The RTL is the
release RTL. Timing is at the slow corner for setup and the fast corner for
hold, with 5% derates and 38 ps of setup uncertainty.

What went in
------------

Run 25 showed one failing path at placement, a carry chain that synthesis
had estimated to meet the clock. The grade's synthesis therefore aims at
88 ps of setup uncertainty instead of 38 ps and builds at high effort. With
the pin placer's own pins the slice then placed at +25.2 ps with 21,123
cells, against -26.5 ps and 21,564 in run 25, and the carry chain left the
worst paths. No RTL changed, and no Vt was set by hand.

The pin placer follows the netlist, and 210 of the slice's 232 pins came out
elsewhere than at 800 MHz. The grade now takes its pins from the 800 MHz
floorplans (``make grade-pins``), at exactly their shapes, after a first try
with ``place_pin`` left 247 of the top's 608 pins 1 nm off, where their
centres fell on half a database unit. ``make footprint-check`` then passed:
outlines, keep-outs, all pins and their order, the SRAMs, banks and slices,
and the bump map equal the 800 MHz grade's.

Results
-------

================================ =============== ===============
Stage                            pifo_slice_1ghz iller_pifo_1ghz
================================ =============== ===============
Synthesized cells                19,465          26,354
Placed, setup WNS                +12.3 ps        -56.6 ps
Placed, TNS                      0               -1,422 ps
Clock tree, before repair        -22.0 ps        -136.3 ps
Clock tree, after repair         +32.4 ps        -15.4 ps
Global route                     -1.2 ps         -7.3 ps
Global route, after repair       +29.1 ps        -0.8 ps
Global route overflow, last      3 tracks        1 track
Routed and extracted, setup      +46.5 ps        +12.4 ps
Routed and extracted, hold (FF)  +9.5 ps         +8.9 ps
Router violations                0               0
Final cells                      22,772          32,725
SLVT share, final                5.1%            15.1%
Sign-off setup, SS               +60.6 ps        +11.2 ps
Sign-off hold, FF                +9.6 ps         +9.0 ps
================================ =============== ===============

The top's worst placed paths ran from a lane's ``s4_slice`` register through
admission and the bank arbitration to a bank's read address, as in run 25,
and the repair after the tree closed them. After the tree the worst top
paths were the scan inputs into the slices, which the functional mode times
at the scan pins' 625 ps, and routing closed them too. The clock trees
measure 179.4 ps of mean insertion and 13.4 ps of skew in the slice and
318.5 ps and 19.5 ps at the top (SS, functional mode).

Sign-off of both levels passed timing in all three modes at every corner,
the electrical checks, clocks, SDC, crossings, equivalence, LVS, routing,
placement, the grid and the structure checks. It failed where the workload
run must pass (bench, gate-level simulation, coverage, mutants, power, IR
drop and the throughput goal, run 27), at the top's DRC with the same 464
M4.W.3 markers on the slices' SRAM pins as at 800 MHz, and on the missing
row of runs/signoff.csv, which the release run records::

    PASS  slack        54 of 54 items passed        (pifo_slice_1ghz)
    PASS  slack        63 of 63 items passed        (iller_pifo_1ghz)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 464 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The own checks at 1 GHz passed but one: scan shift through all 22 chains,
the four-state reset outputs, flat timing of both levels (setup +20.0 ps,
hold +7.5 ps at FF, in all three modes), SLVT shares, the floorplan check
with the utilization reported (55.2%) and the footprint check. The bench on
both routed netlists together passed 11 of its 12 runs, BIST included, and
failed the workload run as on the RTL. The hand-off read-back passed on 27
views.

Not run in this attempt: an ECO, since no level missed timing, and a
second or third attempt, since the first met every timing check.
