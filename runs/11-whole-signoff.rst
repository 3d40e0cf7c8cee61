Run 11: whole sign-off of both levels with the S6 and S7 RTL
=============================================================

Commands: ``make -k signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
CHECK_CPUS=0-7`` at commit 61f1a22, in the working build, whose stages the
content stamps held up to date with the committed files. It ran the slice's
and the top's whole sign-off in one folder, the own checks, the latency
check and the check of the top's DRC markers, in 48 minutes.

The RTL has the boundary tracking of design review S6 and the spill
put-back of S7. With S7 the slice needs 6,108 um2 of cells and SRAMs, which
no outline within 1.5 points of 54% fitted while keeping the monitor sites
1 um inside their limit, so the margin is now 0.5 um (monitor sites 4.46 um
from their keep-outs' centres, limit 5). On the new die the router shorted
two pins of the east bank column through vias from the first M5 track over
the bank, and a 72 nm strip inside each bank's pin edge is now closed to M5.
A first attempt of this run stopped in the top's gate-level runs, where the
slice's RTL model failed a simulation-only check before its first reset;
that check now waits for the reset, as all others do.

Slice: SIGNOFF PASS, 27 checks. Top: SIGNOFF OPEN, 28 checks pass, and drc
is open on its pending row (a fault of the sign-off command, below).

============================ ======================== ========================
Figure                       pifo_slice               iller_pifo
============================ ======================== ========================
Setup, SS (every mode)       +57.1 ps                 +76.3 ps
Hold, FF (every mode)        +11.6 ps                 +11.5 ps
Placed cells                 22,319                   40,805
Cell area                    3,532 um2                5,574 um2
Die                          90.396 x 136.080 um      267.57 x 276.48 um
Power (SRAMs at 2.5 mW)      16.8 mW                  101.0 mW (slices 67.3)
Static IR drop               0.13% (limit 0.5)        1.17% VDD, 1.08% VSS
                                                      (limit 1.9), at the bumps
Mutants, all and control     26 of 30, 18 of 20       28 of 30, 18 of 20
Lines, branches              99.6%, 97.6%             99.4%, 95.6%
DRC                          clean                    464 M4.W.3, all on the
                                                      SRAM pins in the slices
Bench throughput             3.2 G packets/s          3.2 G packets/s
============================ ======================== ========================

Lines from the top's report::

    ir pass drop/VDD 1.1737 % (at most 1.9), 8.22 mV at g_bank[2].u_bank.u_regfile (104.728, 156.24)
    ir pass drop/VSS 1.0793 % (at most 1.9), 7.55 mV at g_bank[6].u_bank.u_regfile (162.94, 155.856)
    levels pass pifo_slice build/signoff/pifo_slice/report.json says PASS
    drc fail rule/M4.W.3 464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1.51, 131.64) in iller_pifo, ...
    SIGNOFF OPEN iller_pifo (not signed off): 28 passed; open: drc

The worst 48 um bump cell (build/signoff/ir_cells.txt) is B2_3 on VDD at
1.174% and B3_3 on VSS at 1.079%, both in the spine at the bank columns.
All 464 M4.W.3 markers lie on the M4 supply pins of the SRAMs inside the
slices (``make drc-nested`` passed), where the slice's own run, which draws
those pins, has none. V1.S.3 stays at 0 and no other rule fails.

Own checks, all passed: scan shift through the slice's 4 chains and the
block's 22, the four-state reset outputs of the RTL and of the routed
netlists, flat timing on the routed netlists and parasitics (worst setup +46.1 ps
at SS and hold +11.6 ps at FF over the three modes), the SLVT shares (1.2% and 5.1%),
130,081 cells over all levels (4 x 22,319 + 40,805, against about 122,000),
and the placed slice's outline (90.396 x 136.080 um, 1.505) and utilization
(54.9%). ``make latency-check`` passed (10 cycles).

Not passed or not run: ``make review-check`` fails on design review S8 (52
cycles against 10) and is outside this run; it is in the pending list. The
slice's mutant survivors are the reset of the new restore flag, the clock
gates' test enable, and two spill-buffer internals; the top's are a slice's
clock gate test enable, the slice's BIST flag, and two bucket-controller
terms in the control draw. The deck ran on 152 of the top's 756 windows and
36 of the slice's 140.
