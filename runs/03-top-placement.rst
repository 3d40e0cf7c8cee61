Run 03: top floorplan and placement
===================================

Command: ``make iller_pifo-place iller_pifo-check`` at commit 570487e, 4
threads, with the views of the slice from run 02 (placed, ideal clocks,
typical-only SRAM timing, so the figures are estimates). Same corner, derates
and uncertainty as run 02.

The die follows the bump array: 267.03 x 272.16 um, a spine of 68.3 um
between two channels of 10.04 um, and a horizontal channel of 3.24 um
between the west slices, where the test pins stand. Each monitor's bump site
lies 2.58 um from its keep-out's centre (limit 5 um).

An earlier top netlist with 6,322 flops would not fit its six chains of
1,000. The lanes were then trimmed (packet fields bypass them, and only the
last tag is written back), which brought the chained flops to 5,670 and the
worst synthesis slack from -47.1 to -13.7 ps.

================== ===================================
Figure             Value
================== ===================================
Placed cells       27,305 (top's own)
Cell area          4,430 um2
Setup WNS / TNS    -5.5 ps / -5.5 ps
Hold, ideal clocks +9.0 ps
SLVT share         5.9%
Chains             5 x 946 and 1 x 942
================== ===================================

The only failing path runs from one lane's tag register through the
forwarding compare into the rewind lane's tag stage
(``g_lane[3].u_lane.s4_last[0]`` to ``g_lane[4].u_lane.s4_last[27]``, 30
cells). It is well inside the -62 ps that this stage allows and is left to
the repair after the clock tree. Placed cells over all levels are
4 x 19,062 + 27,305 = 103,553, against the 122,000 planned.

Not run: clock tree, routing, timing of the slices' own paths at the top
(the slice is timed by its view).
