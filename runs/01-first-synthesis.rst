Run 01: first synthesis and the window depth
============================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) from the
functional-mode constraints, LVT and SLVT cells, registers kept under their
RTL names. The slice ran first at the plan's window depth of 32, then at 28.

========================= ============ ============ ============
Figure                    slice, 32    slice, 28    top
========================= ============ ============ ============
Cells                     18,865       17,794       24,920
Flops                     4,207        3,943        6,322
Clock gates               34           34           70
SLVT share                7.9%         8.5%         3.8%
Worst slack, ideal clocks -6.5 ps      +13.1 ps     -47.1 ps
========================= ============ ============ ============

The slice's own logic came out well below the plan's 26,000 cells, and the
window depth cannot make up the difference: each window entry costs about 66
flops and 200 cells, so the whole range of 24 to 36 moves a slice by only
about 2,400 cells. Four slices at 36 and the top would still land near
100,000 placed cells against the 122,000 planned.

What bounds the depth is scan, not area. A slice has four chains of at most
1,000 flops. At 32 the slice holds 4,207 flops, which no stitching fits, and
at 28 it holds 3,943 (986 a chain). We therefore set ``WINDOW_DEPTH`` to 28,
the largest depth that fits the chains with room for the flow's additions.
The placed cell count over all levels is recorded with the placement runs.

The top also holds more flops than its six chains of 1,000 take (6,322,
against about 6,000 less the TAP and synchronizers, which stay off the
chains). That is open work on the top's lanes.

The top's figures are from its first netlist. After the lanes were trimmed
(run 03) the top has 23,741 cells and 5,740 flops, with a worst slack of
-13.7 ps. The depth-28 slice and the trimmed top are at commit 570487e. The
synthesis logs of this run are excerpted in tools/logs.
