Run 15: whole sign-off of both levels at RTL freeze
===================================================

Commands: ``make -k signoff SIGNOFF_FLAGS=--record`` at commit a802cd1, in
the working build, whose stages the content stamps held up to date with the
committed files. It ran the slice's and the top's whole sign-off, the own
checks, the latency check, the review cases and the check of the top's DRC
markers, in about 50 minutes.

The RTL has the sorted front part of design review S8 (runs 13 and 14 were
the attempts before it), the bench has the new spill buffer and S13 cases,
and the top's router repairs hold on the input ports from a launch 20 ps
early (run 13). Both levels' outlines are goals of the sign-off
configuration from this run on.

Slice: SIGNOFF PASS, 28 checks. Top: SIGNOFF OPEN, 28 checks pass, and drc
is open on its pending row, which this run tried again: the same 464
M4.W.3 markers on the slices' SRAM pins as in run 11.

============================ ======================== ========================
Figure                       pifo_slice               iller_pifo
============================ ======================== ========================
Setup, SS (every mode)       +64.6 ps                 +62.0 ps
Hold, FF (every mode)        +11.4 ps                 +8.6 ps
Placed cells                 22,437                   42,137
Cell area                    3,557 um2                5,700 um2
Registers                    3,998                    5,740
Die                          90.72 x 136.08 um        267.57 x 276.48 um
Clock arrival, skew at SS    167.4 ps, 12.8 ps        333.6 ps, 22.7 ps
Power (SRAMs at 2.5 mW)      16.8 mW                  101.2 mW
Static IR drop               0.195% (limit 0.5)       1.214% VDD, 1.119% VSS
                                                      (limit 1.9), at the bumps
Mutants, all and control     26 of 30, 19 of 20       28 of 30, 19 of 20
Lines, branches              100%, 99.3%              99.6%, 96.6%
DRC                          clean                    464 M4.W.3, all on the
                                                      SRAM pins in the slices
Bench throughput             3.2 G packets/s          3.2 G packets/s
============================ ======================== ========================

Lines from the top's report::

    ir pass drop/VDD 1.2144 % (at most 1.9), 8.5 mV at g_bank[2].u_bank.u_regfile (105.16, 156.24)
    ir pass drop/VSS 1.1194 % (at most 1.9), 7.84 mV at g_bank[6].u_bank.u_regfile (162.562, 155.856)
    drc open rule/M4.W.3 464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1.51, 131.64) in iller_pifo, ...
    goals pass 5 of 5 items
    SIGNOFF OPEN iller_pifo (not signed off): 28 passed; open: drc

Both levels together drop 1.25 x (1.214% + 0.195%) = 1.76% at 1.25 times
the workload's power, against 3%. The worst 48 um bump cell
(build/signoff/ir_cells.txt) is B2_3 on VDD at 1.214% and B3_3 on VSS at
1.119%, both at the bank columns of the spine. All 464 M4.W.3 markers lie on
the M4 supply pins of the SRAMs inside the slices (``make drc-nested``
passed), and the slice's own run, which draws those pins, has none.

Own checks, all passed: scan shift through the slice's 4 chains (1,000,
1,000, 1,000 and 998 flops) and the block's 22 (the top's six at most 946),
the four-state reset outputs of the RTL and of the routed netlists, flat
timing on the routed netlists and parasitics (worst setup +50.0 ps at SS and
hold +9.7 ps at FF over the three modes), the SLVT shares (0.6% and 4.9%),
131,885 cells over all levels (4 x 22,437 + 42,137, against about 122,000),
and the placed slice's outline (90.72 x 136.08 um, 1.500) and utilization
(55.0%). ``make latency-check`` passed (10 cycles).

``make review-check`` failed on S12 alone (rank 1,150 on ``deq`` 47 cycles
after its transfer, against 10), which is listed in signoff/pending as a
known limitation. S8 to S11 and S13 passed. The mutant survivors are those
of run 12: in the slice the restore flag's reset, a clock gate's test
enable, ``store_live``, one lane compare of ``drain_has`` and one select bit
of ``slot_free``; at the top a slice's clock gate test enable, its BIST flag
and the ``!to_window`` term of ``switch_read``. The flood now holds four
entries in the spill buffer, and the ``drain_has`` mutant still survives. The deck ran on 152 of the top's 756 windows and 36 of the
slice's 140.

After this run the top was laid out once more with a route hold margin of
12 ps instead of 16, since the input ports now have their own margin. It
removed only 371 of the 6,737 hold buffers, most of which sit on scan-in
pins of the top's chains, and the final hold at FF fell from +9.7 to
+7.7 ps in the route stage's report, so the margin stays at 16 ps. That
layout was not signed off.
