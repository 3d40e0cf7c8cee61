Run 17: the top's hold and repair buffers at their causes, and placement along the data flow
============================================================================================

Commands: the top's layout stages (``flow/place.tcl`` to ``flow/final.tcl``)
on the run-15 netlist of commit 0283677, in scratch copies of the build, with
one flow change added at a time; ``signoff run signoff/iller_pifo.toml --only
slack,electrical`` on the routed layouts of steps 2 and 3; probes of the hold
paths after the tree and before any repair (``report_checks -path_delay min
-format full_clock_expanded`` at FF, and a slack count of every scan-in
pin). The flow changes landed in commits 5473419 and dc50bb5. The layout of
the final RTL is in the release record.

Run 15's top held 42,137 cells for 5,740 registers: 6,737 hold buffers and
7,308 buffers of the route stage's slew and load repair, together a third of
its cells.

Hold buffers
------------

Before any repair, 1,776 of the 5,672 scan-in pins had less than 10 ps of
hold slack at FF, and the histogram of the rest peaked between 10 and 20 ps.
A typical link, from ``g_lane[3].u_lane.g_finish.s3_vtime_cost[18]`` to the
scan input of ``vtime[50]``::

    launch clock  191.7 ps at CLK (early, through the lane's clock gate)
    capture clock 234.2 ps at CLK (late, ungated, three levels deeper)
    common point  clkbuf_2_0_0_clk, level 2 of the 8-level tree
    reconvergence -11.4 ps, uncertainty 8.0 ps, SDFHx1 hold 6.5 ps
    clock to QN   31.7 ps
    slack         -13.8 ps

The two flops sit side by side, but the chains were stitched by location
before the tree, and the tree builder had put them on branches that part at
its second level. Each link then carries 5% of derate on both long branches
(about 12 ps at FF on a tree of about 200 ps there, 330 ps at SS) and the
skew between a gated and an ungated branch, against 32 ps of clock to output.
In the slice the tree is half as deep (167 ps at SS), so the same links pass.
The insertion delay itself is set by the slices, whose registers the top's
registers must meet, and the uncertainty and hold time are fixed, so the
cause to remove is the chain order.

The chains are now stitched again once the tree stands, by a walk of the
tree from the root that takes each driver's flops and subtrees nearest first
(``restitch_by_clock_tree``). Neighbours on a chain then share a leaf buffer
wherever one drives several of them. The tree stage's hold repair fell from
2,114 endpoints and 2,891 buffers to 464 and 990, and the links that still
need a buffer are the 30 or so between leaves.

The route stage then still added 3,101 hold buffers for 2,114 endpoints,
though a count of the same database found only 288 endpoints under its 16 ps
margin at FF and 2 at SS. The router's hold repair also pads ends that meet
the margin narrowly unless told not to. With that padding off, the same stage
added 2,111 buffers, and with the margin at 8 ps instead of 16, 475. The
16 ps had been set in run 09 to cure flat-timing hold misses on input ports,
which their own 20 ps earlier launch in the route stage covers since run 13,
so the margin is now 8 ps and no end that meets it is padded.

Of the 1,425 hold buffers left, most stand in front of registers on paths
from the enqueue inputs (166 chains straight from a port, 163 from a port
into logic and 240 from logic into a register), which the ports' minimum
budget of 0 ps before the mean clock arrival asks for, and 29 chains are on
paths from the slices and 12 on the banks' write data. Only 33 chains of hold
buffers end on a scan input.

Repair buffers
--------------

Per command, at the top of run 15:

========================== ======= ====================================================
Command, stage             Cells   What each class serves
========================== ======= ====================================================
buffer_ports, place        494     every port buffered, which sign-off checks
repair_design, place       365     long wires (276) and slew (89): the library's limits
repair_timing, place-CTS   2,573   setup paths (remap and rebuffer cells)
clock_tree_synthesis, CTS  427     the clock tree and the banks' clock buffers
repair_timing -hold        6,737   hold paths (above)
repair_design, route       7,489   7,204 nets into or over the slices against
                                   crosstalk, 288 long wires, 1 slew violation
========================== ======= ====================================================

The route stage's 7,489 buffers served the router's own crosstalk cure of
nets that run into or over a hardened block, which no limit of the project or
of the library asks for. It is turned off at the top through the router's
settings file in tools/. Without it, two limits were missed at sign-off that
the cure had met by the way: ``rst_n`` reached the reset synchronizer with
no buffer (sign-off's port buffer check), and the nets behind ``scan_en`` and
``test_mode``, which every mode's case analysis holds constant, were left
with slews up to 560 ps at SS against the library's 320 ps, since the repair
leaves constant nets alone. ``rst_n`` now gets a port buffer of its own that
later repairs keep, and the stages repair slew and load with the two test
controls freed of their case analysis. The route stage keeps 10% of each
slew limit in hand, because sign-off read up to 8% over the limit on nets
that the repair had left just under it on the global routes.

Step by step, on the run-15 netlist:

================================= ====== ======= ======= ========= ========= ===========
Layout                            Cells  Hold    Repair  Wire (mm) Setup, SS Hold, FF
                                         buffers buffers
================================= ====== ======= ======= ========= ========= ===========
Run 15 (sign-off)                 42,137 6,737   7,308   490       +62.0     +8.6
1 chains after the tree           37,628 4,109   5,431   425       +53.8     +13.8 (flow)
2 and no crosstalk buffers        31,910 4,065   61      420       +65.4     +13.2
3 and hold margin 8 ps, no pads   29,270 1,425   61      418       +79.7     +8.1
================================= ====== ======= ======= ========= ========= ===========

Repair buffers are the slew and load repair's cells (``make cell-classes``).
Setup and hold of rows 2 and 3 are sign-off's (``--only slack,electrical``,
every mode and corner), of row 1 the route stage's own report. Row 2 missed
the library's slew limit on 8 pins (345 ps against 320) and row 3 on none,
and both missed the port buffer on ``rst_n``, which the two fixes above
answer. Row 3 is what the flow now does.

Placement along the data flow
-----------------------------

Placement regions were tried on top of step 3, each found by query of the
registers' names (``g_enq*``, ``g_lane*``, ``u_slice_xbar.*``,
``u_drop_merge.*``, ``g_deq*``, ``u_tap.*``, ``u_mbist.*``). The router's
regions are closed to every cell outside their group, port and clock
buffers included.

========================================= ======== ========= ============== ===========
Regions                                   Cells    Wire (mm) Setup, SS      Global route
                                                             (route stage)
========================================= ======== ========= ============== ===========
None (step 3)                             29,270   418       +67.5          4 overflow
Lanes north (45%), crossbar, drop merge   \-       \-        \-             failed
and dequeue south (30%), TAP and BIST                                       (GRT-0116)
west, registers only
Ports and deq only, TAP and BIST west     28,379   430       +60.1          4 overflow
Lanes north, crossbar south, TAP west,    30,975   572       +41.4          1 overflow
each with the logic in front of its
registers, sized at 45% density
========================================= ======== ========= ============== ===========

With regions on the registers alone, the 22,000 cells of logic between them
were shut into the 70 um of spine left between the regions, and 7,301 nets
had to cross a window from (108.3, 103.7) to (158.5, 147.1) um with 7,214
tracks. With the logic in front of each group's registers taken into its
region, the design routed but its wire grew by 37% and setup fell by 26 ps.
The data flow is not north to south: every lane reads all eight banks, which
stand in two columns over the middle 140 um of the spine, and the slice
crossbar feeds four slices whose pins run the whole height of both spine
edges, so lanes at the north end and the crossbar at the south end stretch
every read and every tag across the banks. The small regions cost 12 mm and
7 ps and gained nothing. The top is therefore placed without regions, and the
timing-driven placement puts the enqueue ports at the north edge, the
dequeue ports and drop merge at the south edge and the lanes and crossbar
across the middle, beside the banks they read.

Not run here: the whole sign-off of these layouts (the release record has
it for the final RTL), and regions for the scan enable tree, which the flow
builds after global placement.
