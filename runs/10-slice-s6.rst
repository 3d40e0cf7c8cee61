Run 10: the slice with the boundary of design review S6
========================================================

Commands: ``make -k signoff SIGNOFF_FLAGS=--record`` at commit b5857e0, 8
threads, after the layout stages of both levels had been rebuilt on the S6
RTL. The slice's whole run finished. The top's run was stopped early,
because the spill-order faults of design review S7 had been found meanwhile
and the RTL was to change again, so its figures were not recorded.

The S6 change follows the lowest bucket as a front part and a sorted run,
and raises the boundary with the run's refills. It added 27 flops (3,970)
and 372 cells, and synthesis fell from +13.1 ps to -2.9 ps with ideal
clocks. The layout closed anyway:

================= ==================== ====================
Figure            Run 09 (before S6)   Run 10
================= ==================== ====================
Verdict           SIGNOFF PASS         SIGNOFF PASS
Setup, SS         +60.6 ps             +57.1 ps
Hold, FF          +11.2 ps             +10.0 ps
Placed cells      21,011               21,095
Cell area         3,386 um2            3,412 um2
Power             16.6 mW              16.7 mW
IR drop           0.14%                0.16%
Mutants           27 of 30, 18 of 20   27 of 30, 18 of 20
Lines, branches   99.6%, 99.2%         99.6%, 99.3%
================= ==================== ====================

The outline grew to 89.694 x 135.000 um, and the die to 267.03 x 274.32 um,
which moved the bump array and the feed points of the top
(signoff/iller_pifo.bumps.toml was written again; the top's sign-off target
failed until it was). The smallest rank of the S6 case now reaches ``deq``
in 10 cycles, and ``make latency-check`` passes.

The same runs showed that a hold margin alone is a poor cure for the flat
timing miss of run 09: 20 ps at the top's clock tree stage ran out of hold
buffers after 4,589 of them (RSZ-0060), and 20 ps after global routing moved
the miss to ``scan_in[16]`` (-3.3 ps). The flow keeps 16 ps after global
routing (run 11 has the flat figures).
