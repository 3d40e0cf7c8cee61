Run 02: slice floorplan and placement at window depth 28
========================================================

Command: ``make pifo_slice-place flow-checks pifo_slice-check`` at commit
570487e (RTL as in that commit), 4 threads. Slow corner, 5% derates on cells
and nets, 38 ps of setup uncertainty, wires estimated by placement, ideal
clocks.

Before this run the slice grew past its floorplan. At window depth 32 the
netlist had 18,865 cells and 4,207 flops, 6,163 um2 of cells and macros, and
no 3:2 outline near 54% put the monitor sites within 4 um of their
keep-outs, so the floorplan stopped. Before that guard existed, an earlier
run had silently grown the slice to 98.7 x 148.5 um at 46% utilization,
which made a die 311 um wide with a 14 um channel. The scan chains were also
over their limit (four chains of 1,025 to 1,027 flops). Both pointed to the
window depth, and run 01 set it to 28.

================== ====================== ======================
Figure             Depth 32 (stopped)     Depth 28
================== ====================== ======================
Outline            none fits              89.316 x 134.460 um
Utilization        \-                     54.6% (target 54 +- 1.5)
Placed cells       \-                     19,062
Cell area          \-                     3,176 um2
Setup WNS / TNS    \-                     +17.6 ps / 0
Hold, ideal clocks \-                     -7.8 ps
SLVT share         \-                     0.8%
Chains             4 x 1,025 to 1,027     4 x 985 to 986
================== ====================== ======================

The worst setup paths start at the bucket base (``u_bucket_ctrl.base``) and
end at the bucket head pointers and counts, 32 to 36 cells deep. The hold
figure is with ideal clocks and is left to the clock-tree stage. The layout
check passed every item: outline, keep-out (27 um square, 6.07%, north-west,
blocking M1 to M6), pins on the east edge, supply pins on M6, the four SRAMs
mirrored with pins facing the controller, routing layers, chains and the
scan-enable tree. The flow's own checks found no unconstrained endpoint,
unmatched constraint, illegal macro or open supply pin.

Not run: clock tree, global routing (so no overflow figure), detailed
routing, DRC.
