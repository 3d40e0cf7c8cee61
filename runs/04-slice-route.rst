Run 04: slice clock tree, routing and GDS
=========================================

Command: ``make build/pifo_slice/final/final.gds`` and the slice's layout
checks of the sign-off command (``--only slack,electrical,clocks,placement,routing``),
at commit 28f7913 (flow), with the RTL of commit 570487e. 4 threads. Setup at
SS with 5% derates, hold at FF with 5% derates, parasitics extracted from the
routed layout. Paths through the SRAMs rest on their typical-only views and
are estimates.

Three faults of the first pass were found and fixed in the flow before this
run. The SRAM clock pins, hung straight on a leaf net of the tree, saw 149 ps
of slew and caused about 800 extra hold misses, so each now gets its own
buffer fed from the level above the leaf. The two stacked SRAMs of a column
left their supply strips 48 nm apart, which breaks M4 spacing, so they now
stand a row apart. Eight ports fed logic without a buffer, which sign-off's
electrical check fails, so placement buffers every port. The test enable of
the clock gates drove 34 pins with 329 ps of slew against 320 ps at SS,
because repair leaves a net alone that case analysis holds constant in every
mode, so it now has a buffer tree.

========================== ============= ============= ===========
Stage                      Setup WNS     Hold          Cells
========================== ============= ============= ===========
Placement                  +24.6 ps      (ideal)       19,287
Clock tree, before repair  +9.2 ps       -27.4 ps      \-
Clock tree, after repair   +37.6 ps      +11.7 ps      20,175
Global route               +42.7 ps      +12.1 ps      \-
Routed, extracted          +59.7 ps      +12.2 ps      20,629
Sign-off layout checks     +73.2 ps      +11.9 ps      \-
========================== ============= ============= ===========

Global routing had no overflow (busiest cell at 105% of detailed capacity,
0.2% of the area above 100%). The router left 0 violations. ASAP7 has no
antenna rules. The routed slice has 3,358 um2 of cells at 53% of its core,
0.9% SLVT, and no RVT cell.

The clock tree has 160 buffers on M5 wires, 4 to 6 levels and a skew limit
of 25 ps. Measured by scripts/clock_report.tcl on the routed layout:

======= ===================== ======= ================ ===============
Corner  Insertion, min-mean-max Skew  Worst clock slew SRAM clock pins
======= ===================== ======= ================ ===============
slow    158.8-164.6-171.1 ps  12.3 ps 53.5 ps          175-188 ps
typical 116.0-120.9-126.3 ps  10.3 ps 42.5 ps          128-139 ps
fast    91.9-96.7-102.0 ps    10.0 ps 37.8 ps          101-110 ps
======= ===================== ======= ================ ===============

The figures are the same in ``func`` and ``shift``. In ``mbist`` 629
registers sit behind clock gates that the mode holds shut and get no edge.
The plan's insertion-delay budget for the slice is 180 ps mean at SS with at
most 25 ps of skew, which this tree meets. The constraints set no clock-path
slew limit, so that measurement has no limit to fail.

The sign-off layout checks (slack, electrical, clocks, placement, routing)
all passed. The whole sign-off of the slice is run 05.
