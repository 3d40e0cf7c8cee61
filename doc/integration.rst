Iller-PIFO integration notes
============================

Iller-PIFO is delivered as one hard block, ``iller_pifo``, of 267.57 x
276.48 um in ASAP7. It holds four copies of the hardened slice
``pifo_slice`` in its corners and a spine of common logic down the middle,
and it runs from one core clock ``clk`` at 800 MHz, or at 1 GHz in the
faster speed grade, and a test clock ``tck`` at 25 MHz. Descriptors enter on the north edge, entries and drop notices
leave on the south edge, and the test pins sit on the west edge. The block
is fed from a 6 x 6 bump array at a 48 um pitch over its whole area, and each
corner has a keep-out for one of the chip's monitors.

What is seen at the ports is specified in the Iller-PIFO interface, and the
Iller-PIFO plan explains how the block is built. Every figure below names the
run that made it. Most come from run 20, the release run of release 1.0,
which ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
from a clean checkout of the release commit c70a9e5. Release 1.1 (commit
23d2632) keeps that design, and its release run, run 23, gave the same
layouts, views and sign-off figures, and so did run 28, the release run of
release 1.2 (commit 5df484e). Runs 30 and 34, the release runs of
releases 1.3 (c7d3905) and 1.4 (da2410c), rebuilt those layouts once more,
and every figure that sign-off records was equal in both. Run 37, the
release run of release 1.5 (code d2147be, run from c430733), rebuilt them
again from a clean checkout with the same figures, and made the ECO of the
section SRAM test bypass on them as run 36 had. Run 38, the release run of
release 1.6 (commit 2236c36), laid out both levels of both grades again
from the repaired RTL and made the ECO on them. The slices came out with
every figure as before. The tops changed, and their figures below name run
38 where they are that run's. A few figures come
from runs 16, 17 and 19, and they name their run. Everything outside the section on the 1 GHz speed
grade describes the 800 MHz grade, and holds for the 1 GHz grade where that
section does not say otherwise.

Outline and floorplan
---------------------

The die, the slices and the keep-outs are fixed, and sign-off holds both
outlines as goals. Coordinates are in um from the block's south-west corner.

========================= =================================================
Item                      Value
========================= =================================================
Block outline             267.57 x 276.48 um
Slice outline             90.72 x 136.08 um, four copies
Spine                     x = 100.764 to 166.806 (66.042 um wide)
Vertical channels         10.044 um between each slice column and the spine
Horizontal channel        y = 136.104 to 140.400, between the west slices
Routing layers            signals M1 to M7, supply grid M1 to M9
========================= =================================================

============ ============= ================== ==========
Instance     Orientation   Origin             Corner
============ ============= ================== ==========
``u_slice0`` R0            (0, 140.400)       north-west
``u_slice1`` MY            (176.850, 140.400) north-east
``u_slice2`` MX            (0, 0.024)         south-west
``u_slice3`` R180          (176.850, 0.024)   south-east
============ ============= ================== ==========

Every slice faces the spine with its port edge, so its keep-out lands in a
corner of the die. The eight flow banks (``fakeregfile_128x64``) stand in two
columns against the spine's edges between y = 67.8 and 208.7 um.

Keep-outs and monitor sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each keep-out is a square of 27.54 um (6.14% of the slice outline). Inside the
slice it blocks cells and M1 to M6, and the top blocks M7 to M9 over it, so the
chip's monitor has the whole stack to itself. The bump site over each keep-out
belongs to the monitor. Sign-off feeds the block's grid at no monitor site,
and the block's M8 and M9 straps stop short of the keep-outs.

========== ============================== ================== ===== === ========
Corner     Keep-out (x1, y1, x2, y2)      Centre             Site  Net Distance
========== ============================== ================== ===== === ========
south-west 0, 0.024, 27.54, 27.564        (13.770, 13.794)   B0_0  VDD 4.46 um
north-west 0, 248.94, 27.54, 276.48       (13.770, 262.710)  B0_5  VSS 4.46 um
south-east 240.03, 0.024, 267.57, 27.564  (253.800, 13.794)  B5_0  VSS 4.46 um
north-east 240.03, 248.94, 267.57, 276.48 (253.800, 262.710) B5_5  VDD 4.46 um
========== ============================== ================== ===== === ========

The specification allows 5 um between a monitor site and its keep-out's
centre. The bump map gives a monitor site the net of its place in the
checkerboard, but the block draws no current from it.

Placed cells
~~~~~~~~~~~~

The table counts the standard cells of the final layouts, with the hold
buffers and the slew and load repair buffers among them, by the step that
put each cell in (``make cell-classes`` on run 20's layouts). The Iller-PIFO
plan, section Cell budgets, gives every class.

================== ============ ============ ================== ===
Level              Placed cells Hold buffers Slew and load      Run
                                             repair buffers
================== ============ ============ ================== ===
``pifo_slice``     22,437       1,390        1                  20
``iller_pifo`` top 31,943       1,481        35                 20
block              121,691      7,041        39                 20
================== ============ ============ ================== ===

The block also holds 24 SRAMs, four ``fakeram_256x64`` in each slice and
eight ``fakeregfile_128x64`` at the top. Since run 15 the top's hold buffers
fell from 6,737 to 1,481 and its slew and load repair buffers from 7,308 to
35. Run 17 found their causes and changed the flow in three ways. The top's
scan chains are now stitched again after the clock tree in the order of the
tree, the router adds no buffers against crosstalk on the nets into and
over the slices, which no limit asked for, and the route stage repairs hold
to a margin of 8 ps without padding ends that meet it. Run 17 also tried
placement regions, and the top is placed without them. Its timing-driven
placement puts the enqueue ports at the
north edge, the dequeue ports and the drop merge at the south edge, and the
lanes and the crossbar across the middle, beside the banks that they read.

Pins
----

All signal pins of the top are on three edges. The pin order view lists each
pin with its direction, edge, layer and position, in order along its edge
counterclockwise from the south-west corner. The spans below are those of
run 20's pin order view.

========== ====== ============================== ============== ============
Edge       Pins   Ports                          Span           Layers
========== ====== ============================== ============== ============
north      266    ``enqN_*``, ``clk``, ``rst_n`` x = 100.81 to  M5, M7
                                                 166.80
south      289    ``deqN_*``, ``drop_*``         x = 101.65 to  M5, M7
                                                 166.80
west       51     TAP and scan pins              y = 136.59 to  M4, M6
                                                 139.88
========== ====== ============================== ============== ============

The enqueue pins are grouped by pipe from west to east (``enq0`` to
``enq3``), and ``clk`` and ``rst_n`` sit at x = 132.8 um. On the south edge
the groups run ``deq2``, ``deq0``, ``drop``, ``deq1``, ``deq3`` from west to
east, so the ports of the west slices lie on the west half and those of the
east slices on the east half. The test pins lie in the horizontal channel
between the two west slices.

The slice abstract has its 230 signal pins on its east edge, on M4, between
y = 16.38 and 99.32 um in its own coordinates, and its supply pins are its M6
straps. It blocks M1 to M6 over its whole outline.

Ports and timing budgets
------------------------

Every port is registered next to its pin, so the chip gets a fixed share of
each period and the block keeps the rest. The constraints give each port an
external delay against the mean clock arrival at the block's registers, with
a minimum of 0, a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every
output. Setup uncertainty is 38 ps and hold uncertainty 8 ps, with 5% early
and late derates.

============== ====================================== ===== ===== ===================
Interface      Ports                                  Clock Edge  External delay
============== ====================================== ===== ===== ===================
Ingress pipes  ``enqN_valid``, ``enqN_desc`` in,      clk   north 560 ps each way
               ``enqN_ready`` out
Egress         ``deqN_ready`` in, ``deqN_valid``,     clk   south 625 ps each way
               ``deqN_entry`` out
Drop notices   ``drop_valid``, ``drop_flow``,         clk   south 625 ps out
               ``drop_length``, ``drop_handle`` out
Core reset     ``rst_n`` in                           clk   north 1,250 ps to the
                                                                  synchronizer, no
                                                                  hold check
TAP            ``tms``, ``tdi`` in, ``tdo`` out       tck   west  20 ns in, 10 ns out
TAP reset      ``trst_n`` in                          tck   west  1,250 ps, no hold
                                                                  check
Scan data      ``scan_in[21:0]`` in,                  clk   west  625 ps each way,
               ``scan_out[21:0]`` out                             3,000 ps in shift
Test controls  ``scan_en``, ``test_mode`` in          \-    west  static, 0 in func
                                                                  and mbist, 1 in
                                                                  shift
============== ====================================== ===== ===== ===================

The functional ports keep their budgets in all three modes. ``drop_valid``
has no ready, so the chip must take a drop notice in the cycle that it is
valid. The tester drives ``tms`` and ``tdi`` on the falling edge of ``tck``
and samples ``tdo`` a quarter period before the next rising edge. Inside the
block each ``enq`` path keeps 652 ps and each ``deq`` or ``drop`` path 587 ps
of the period.

Inside the block, every slice port is registered on both sides of the slice
boundary, and the slice's constraints give the spine 960 ps of each 1,250 ps
period against the mean clock arrival, in both directions.

Throughput and scrub visits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block schedules 3.2 G packets/s at 800 MHz when the four enqueues of a
cycle use four different banks and four different slices, less the bank reads
that rewinds and urgent scrub visits take ahead of the lanes (Iller-PIFO
interface, section Throughput and latency). The spine keeps a 42-bit last tag
for each flow, with a 10-bit era that counts the wraps of each slice's V, and
it visits every flow word so that no tag left alone can count as ahead of V
again (Iller-PIFO interface, section Scrubbing). Free visits read a bank only
in a cycle in which no lane wants it, and they move on when the bank is busy.
A forced visit falls due every 8,192 cycles, waits up to eight cycles for a
bank that no lane wants, and is then granted ahead of the lanes. This is the
fix of design review S5, and two of its effects reach the ports.

* With each lane on a fixed bank, that bank is wanted in every cycle, so a
  forced visit of a flow in a lane's busy bank costs that lane one transfer.
  The workload run measures this over its long stretches of 16,384 cycles.
  With fixed banks the lanes lost two transfers across forced visits 0 and
  1, which gives 3.1999 G packets/s at worst (3.99988 at 1 GHz), and with
  rotating banks they lost none across visits 2 and 3, which gives 3.2 G
  packets/s (4.0 at 1 GHz, run 30). An
  urgent visit also delays the drop notices that wait by at most five
  cycles.
* A flow write that moves a flow to another slice sets the flow's last tag
  to V of its new slice, whatever its tag reset bit, because a tag of the
  old slice cannot be compared with the new slice's V. The flow's next
  packet then starts at that slice's V.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, in the modes
func, mbist and shift. The kit's SRAM and bank views are typical only
(0.7 V, 25 C), so the constraints derate their delays by 10% each way, and a
figure on a path through them is an estimate. The table gives the worst slack
of each mode from each level's sign-off report.

============================== =============== =============== ===
Figure                         pifo_slice      iller_pifo      Run
============================== =============== =============== ===
Worst setup, SS, func          +64.6 ps        +63.8 ps        38
Worst setup, SS, mbist         +69.0 ps        +63.8 ps        38
Worst setup, SS, shift         +5,783.9 ps     +876.9 ps       38
Worst hold, SS, every mode     +32.8 ps        +29.1 ps        38
Worst hold, FF, every mode     +11.4 ps        +8.7 ps         38
============================== =============== =============== ===

In func and mbist the slice's worst setup path runs between two registers of
its bucket controller, and in run 20 the top's ran from the product register
of a tag lane's multiplier to its cost register (``g_lane[2]``). Neither passes
through an SRAM or a bank, so neither worst figure is an estimate. In shift,
with ``clk`` at 10 ns, the top's worst figure is the recovery of ``rst_n`` at
the reset synchronizer.
The top's worst hold at both corners lies in the rewind stages of a tag lane
(``g_lane[4]``). Sign-off times each slice at the top through the slice's
timing views.

The project's flat timing check (``checks/flat_timing.tcl``) links both
routed netlists with their parasitics and propagated clocks, and it passed
in all three modes.

============================== =============== =============== =============== ===
Flat timing, both levels       func            mbist           shift           Run
============================== =============== =============== =============== ===
Worst setup, SS                +50.0 ps        +50.0 ps        +893.6 ps       38
Worst hold, SS                 +25.9 ps        +25.9 ps        +25.9 ps        38
Worst hold, FF                 +8.9 ps         +8.9 ps         +8.9 ps         38
============================== =============== =============== =============== ===

Clocks
------

============ ============================================ ===================
Clock        Period                                       Pin
============ ============================================ ===================
``clk``      1.25 ns in func and mbist, 10 ns in shift     north edge, M5,
                                                           x = 132.83 um
``tck``      40 ns in every mode, asynchronous to ``clk``  west edge, M6,
                                                           y = 137.04 um
============ ============================================ ===================

The top's tree drives the spine's registers, the bank clock pins and the four
slice ``clk`` pins, and it is balanced against the insertion delay that each
slice's timing view gives. Each slice builds its own tree from its pin on the
spine edge. ``tck`` has a small tree inside the TAP. Signals between ``tck``
and ``clk`` cross through two-flop synchronizers and are bounded to one
``clk`` period.

The table gives the insertion delay from each level's clock pin to its own
registers at each corner in mode func. Mode shift reads the same. So does
mbist, except that its constants hold the clock gates of 61 of the slice's
registers shut, and the report counts those apart. The figures come from the
clock report (``scripts/clock_report.tcl``, the file clocks.rpt that ``make
pifo_slice-final`` and ``make iller_pifo-final`` build), which reads the late
arrival under the SDC's derates. The release run does not build that file,
so the same script was run afterwards on run 20's routed layouts and
parasitics, in every mode and at every corner.

=========== ====== ======= ======== ======= ======== ======= ===
Clock       Corner Sinks   Earliest Mean    Latest   Skew    Run
                           (ps)     (ps)    (ps)     (ps)
=========== ====== ======= ======== ======= ======== ======= ===
top ``clk`` SS     5,951   318.1    327.7   339.2    21.1    20
top ``clk`` TT     5,951   237.2    244.6   254.8    17.6    20
top ``clk`` FF     5,951   191.9    197.7   207.4    15.5    20
top ``tck`` SS     66      174.6    180.3   181.6    7.0     20
top ``tck`` TT     66      129.2    133.8   134.6    5.4     20
top ``tck`` FF     66      103.7    107.9   108.6    4.9     20
slice clk   SS     3,998   175.6    181.4   188.4    12.7    20
slice clk   TT     3,998   129.3    133.6   140.0    10.7    20
slice clk   FF     3,998   102.7    106.7   112.7    9.9     20
=========== ====== ======= ======== ======= ======== ======= ===

The top's tree reaches the clock pins of the slices and banks between 141.6
and 353.8 ps at SS in the same report. Sign-off's clock check reports, for
the same layouts and in every mode, a mean arrival at the registers of
310.4 ps at the top and 167.4 ps in the slice at SS (232.7 ps and 123.8 ps at
TT, 189.1 ps and 99.4 ps at FF), with a skew of 21.3 ps and 12.8 ps. Its
mean for ``tck`` is 176.4 ps at SS.

The Iller-PIFO plan budgets the slice's tree at 180 ps of mean insertion
delay at SS and the top's at 350 ps, the slice's 180 ps plus up to 170 ps
from the ``clk`` pin to the slice pins, each with at most 25 ps of skew. The
top meets its budget in both reports. Sign-off's 310.4 ps lies 39.6 ps under
it and the clock report's 327.7 ps under the 5% late derate 22.3 ps under
it, and the skews of 21.3 ps and 21.1 ps are within 25 ps. The slice meets
its budget in sign-off (167.4 ps, 12.8 ps of skew), and the clock report's
181.4 ps under the derate is 1.4 ps above it.

Reset and start-up
------------------

The core resets synchronously except for the reset synchronizer, so ``clk``
must run while ``rst_n`` is low. The TAP has a reset of its own and is not
touched by ``rst_n``.

#. Start ``clk`` and ``tck``, and hold ``scan_en`` and ``test_mode`` at 0.
#. Assert ``trst_n`` for at least one ``tck`` period (40 ns), and release it
   with ``tms`` high. Entering Test-Logic-Reset through ``tms`` does the
   same.
#. Assert ``rst_n`` for at least four ``clk`` cycles. ``enqN_ready``,
   ``deqN_valid`` and ``drop_valid`` are 0 from the first clock edge of the
   reset. A transfer at that edge still happens: a descriptor taken then is
   lost with the queued entries, and an entry taken then has left.
#. Release ``rst_n``. The core leaves reset two or three ``clk`` cycles later
   and the slices one cycle after that. The top then writes every flow word
   (128 cycles), and only then raises ``enqN_ready``, at most 136 cycles after
   ``rst_n`` rises.

================================ =========================================
Item                             Value
================================ =========================================
``rst_n`` low                    at least 4 ``clk`` cycles (5 ns)
``trst_n`` low                   at least 1 ``tck`` period (40 ns)
Flow initialization              128 ``clk`` cycles
``enqN_ready`` after ``rst_n``   at most 136 ``clk`` cycles (170 ns)
================================ =========================================

The project's reset check holds ``rst_n`` for exactly four cycles from an
all-x start and fails if a control output is unknown or ``enqN_ready`` is
late. It passed on the RTL and on the routed netlists of both levels
together, and ``enqN_ready`` rose 131 cycles after ``rst_n`` in both
(run 20).
A reset also follows every BIST run (below).

Supply and the bump array
-------------------------

The block has one supply, VDD and VSS. Its bump map lists 36 sites on a 48 um
pitch, named ``B<column>_<row>`` from the south-west, with their net, their
position and a monitor flag. The first site is at (13.78, 18.25) and the last
at (253.78, 258.25). VDD and VSS alternate in a checkerboard, which leaves 16
core sites for each rail once the four monitor sites are taken out.

The grid runs from the bumps down to the cells:

========= ================================================================
Layer     Straps
========= ================================================================
M9        vertical, 1.6 um wide, in VDD and VSS pairs at a 12 um pitch,
          with one pair centred under each bump column
M8        horizontal, the same widths and pitch, a pair under each bump row
M7        0.544 um at an 8.64 um pitch, over the spine and across each
          slice onto its M6 supply pins
M5, M6    the spine's straps at an 8.64 um pitch
M1, M2    rails over every row of the spine
========= ================================================================

The block's layout ends at its M9 straps, and its GDS draws no landing pad.
Sign-off feeds each rail at points 2 um apart where a landing pad of 16 um
on M9 over a core site covers one of the rail's M9 straps, which gives 288
points for each rail. The chip's bump connection at each core site must
therefore join every M9 strap of the site's rail that such a pad covers. A
smaller pad gives fewer points and a higher drop.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail at 1.25 times the
power of the peak workload, which is 2.4% at the workload's power. It is
shared as 0.5% in the slice (pins to cells) and 1.9% at the top (bumps to the
slice pins and the spine's cells), and the two levels' drops add. Both
levels' figures rest on the typical-only SRAM views and on SRAM power counted
at a fixed figure, so they are estimates.

========== ==== ================= ====== ============== ========= ===
Level      Rail Drop at the       Limit  At 1.25 times  Limit at  Run
                workload's power         the power      1.25 x
========== ==== ================= ====== ============== ========= ===
pifo_slice VDD  0.196% (1.37 mV)  0.5%   0.244%         0.625%    30
pifo_slice VSS  0.184% (1.29 mV)  0.5%   0.230%         0.625%    30
iller_pifo VDD  1.230% (8.61 mV)  1.9%   1.538%         2.375%    38
iller_pifo VSS  1.131% (7.92 mV)  1.9%   1.414%         2.375%    38
both       VDD  1.426%            2.4%   1.782%         3%        38
both       VSS  1.315%            2.4%   1.644%         3%        38
========== ==== ================= ====== ============== ========= ===

We add the worst of each level, although the top's worst lies in the spine
and not at a slice. Both levels together thus drop 1.25 x (1.230% + 0.196%)
= 1.782% on VDD and 1.25 x (1.131% + 0.184%) = 1.644% on VSS at 1.25 times
the power, against 3% (run 38). The worst pin of the top is on the bank ``g_bank[2]``
at (105.16, 156.24) on VDD and on ``g_bank[6]`` at (162.56, 155.86) on VSS.
The slice's worst pins lie at the north-east corner of its SRAM block, at
(43.20, 85.59) on VDD and (43.23, 85.32) on VSS in its own coordinates.

In the 48 um bump cells (``make ir-cells``, build/signoff/ir_cells.txt) the
worst are B2_3 for VDD, at 1.230% on ``g_bank[2]``, and B3_3 for VSS, at
1.131% on ``g_bank[6]``, and the next on VDD is B3_2 (1.206%) (run 38). They lie at
the bank columns of the spine, and each is the cell of a site of the other
rail, as far as the cells get from the rail's own feeds. At the slices'
supply pins the top's run reports at most 0.798% on VDD (``u_slice2``) and
0.662% on VSS (``u_slice3``) (run 30).

Workload
~~~~~~~~

Sign-off takes the activity for power and drop from the testbench run
``test=workload``, which it picks by name because the configuration names no
run. It counts the activity over the run's sustained phase alone, which the
run marks with its figures ``workload_start_ns`` and ``workload_end_ns``,
and the configuration names those two figures as the window. In that phase
all four slices enqueue and dequeue in every cycle with random ranks, spill
and refill running together, first with each lane on a fixed bank and then
with rotating banks (2,000 cycles each, 3.2 G packets/s). Between the two
the lanes stop for about 70 cycles, until each slice holds fewer than 96
entries, and run 100 cycles before the rotating stretch is measured. The rest of the
run, its warm-up and its long stretches across forced scrub visits with
pauses between them, would dilute the peak workload's activity. Power is
taken at the typical corner (0.7 V) in mode func.

================================= ==========================================
Item                              Value (run 30)
================================= ==========================================
Window                            1,213.8 to 6,426.2 ns (5,212.4 ns, 4,170
                                  ``clk`` cycles) of the run's 47,802.5 ns
Activity                          100% of the pins annotated (142,859 at the
                                  top, 108,185 in the slice), with every
                                  ``enqN_valid`` and ``deqN_valid`` high in
                                  both measured stretches
Traffic in the window             8,000 enqueues and 8,000 dequeues in each
                                  2,000-cycle stretch, no drops
Slice power                       17.24 mW (``u_slice0``), of which
                                  10.03 mW in its four SRAMs and 7.21 mW in
                                  its cells
Block power                       103.9 mW (run 38), of which 69.0 mW in the four
                                  slices (17.24 mW each), 20.1 mW in the
                                  eight banks and 14.9 mW in the spine's
                                  cells
SRAMs and banks                   2.5 mW each at full rate, a fixed figure
                                  of the sign-off configuration
================================= ==========================================

The kit's SRAM Liberty also charges energy on every clock edge, which would
count a second time, so sign-off reads copies without it. Glitch power is not
counted, because the activity comes from a run without cell delays. The
power of the SRAMs and banks is the configuration's fixed figure, so the
power and the drops above are estimates.

Drop maps
~~~~~~~~~

.. figure:: images/ir_map_vdd.png
   :width: 480

   Static drop on VDD at the top (run 30), from sign-off's pin voltages.

.. figure:: images/ir_map_vss.png
   :width: 480

   Static drop on VSS at the top (run 30).

The colour gives the worst drop among the top's cell pins in each 1 um bin,
from no drop to the top's limit of 1.9%, and the tick on the bar marks the
rail's worst. The top's run reports one voltage for each slice and each bank,
which is drawn as a small square. Green squares are the 16 um pads of the
rail's own core sites, grey squares those of the other rail, blue squares the
keep-outs with a cross at each monitor site, and the magenta square is the
worst 48 um bump cell. ``make ir-map`` draws both pictures with
``scripts/ir_map.py`` from the sign-off run's voltage files, the bump map,
the routed DEF and the bump-cell figures, and they are committed as
generated files.

Scan
----

The block has 22 mux-D scan chains of at most 1,000 flops, four in each slice
and six at the top. ``scan_in[4s+c]`` and ``scan_out[4s+c]`` belong to chain
c of slice s, and bits 16 to 21 to the top's chains.

=============== ======= ========================================== ===
Chains          Count   Flops a chain                              Run
=============== ======= ========================================== ===
each slice      4       1,000, 1,000, 1,000 and 998 (3,998 flops)  20
top             6       992 on chains 16 to 20, 989 on chain 21    20
                        (5,949 flops)
block           22      21,941 flops in all                        20
=============== ======= ========================================== ===

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` at
100 MHz. ``test_mode`` holds every clock gate open, and in functional
operation both pins must be 0. The kit's scan flops have only an inverted
output, so a bit that ends at position k of a chain has been inverted k + 1
times. The slice's chains are stitched by location after global placement
(build/pifo_slice/place/scan_chains.txt). The top's are stitched again once
its clock tree stands, in the order of the tree, so that neighbours on a
chain share a leaf buffer wherever one drives several of them
(build/iller_pifo/cts/scan_chains.txt). Each chain file gives the order of
its level's flops.

Every flop on ``clk`` is on a chain except the two flops of the reset
synchronizer, which need the asynchronous reset that the scan flops lack.
The TAP's 66 flops run on ``tck`` and stay off the chains.

The project's scan check shifts all 22 chains through the routed netlists,
with the slice netlist in all four slices, and it passed with no mismatch
(run 20).

Capture
~~~~~~~

For a capture, load the chains, hold ``test_mode`` at 1, drop ``scan_en`` for
one ``clk`` edge with ``tck`` low, and unload. With ``test_mode`` high every
clock gate passes the clock, so every scan flop captures, and the top's
registers see ``rst_n`` through the synchronizer as in functional operation,
so a tester can hold it high or pulse it. The project's capture check does
this on both routed netlists with 128 random loads and random data inputs,
and compares each unloaded bit and each output of the capture cycle with the
RTL clocked once from the same register values. Every chain flop maps to one
register bit of the RTL. It passed at both grades with no mismatch (run 31).

============================ ========================= =========================
Scan flops                   Slices (4 x 3,998)        Top
============================ ========================= =========================
On chains                    15,992                    5,949
Never masked                 15,744 (98.4%)            5,262 (88.5%)
Masked, SRAM read data       248 (62 a slice)          687
============================ ========================= =========================

A masked flop captures the SRAMs' read data, whose array content is unknown
at a capture, so a tester must ignore it in every pattern. The slices'
masked flops are the insert register (61 bits), which takes a refill from
the bucket SRAMs, and the BIST fail flag. The top's are the stage-2
registers of the five tag lanes, which take the flow banks' read word
through the crossbar (last tag, virtual time, slice, the digit products of
the inverse weight and the span), and the sequencer's fail flag. The check
compares them too in every pattern where their SRAM data is not selected.

No test patterns for a tester exist. The capture check's patterns are
random, and their fault coverage has not been measured.

Flops on no chain
~~~~~~~~~~~~~~~~~

Every flop of the slice is on a chain. At the top 68 flops are on none: the
reset synchronizer's two flops, which need the asynchronous clear that the
scan flops lack, and the TAP's 66 flops on ``tck`` (state 4, instruction 4,
instruction shift 4, data shift 32, run bit 1, ``tdo`` 1 and the status
synchronizers 20). Scan does not test them. The testbench's ``resets``,
``trst_crossing`` and ``mbist`` runs drive them, reading IDCODE and the
BIST status through ``tdo``. Run 33 forced a stuck-at-0 and a stuck-at-1 on
the output of each of the 68 in the routed netlists (``make
off-chain-faults``) and ran those three runs for each fault. At both grades
90 of the 136 faults fail a run. The 46 that pass are listed below with the
reason, and a test program that reads the TAP must cover them itself.

================================== ====== ============================================
Faults that the runs do not see    Count  Reason
================================== ====== ============================================
Data shift bits 9 to 31 at 0       23     the runs shift only zeros in, and IDCODE
                                          and the status hold 0 there
Instruction bits 2 and 3 at 0      2      the runs' code 1111 still selects BYPASS
Status done bits at 1, both stages 10     the status is read only after a run
Status fail bits at 0, both stages 10     the SRAM models never fail March C-
Reset synchronizer stage 1 at 1    1      the reset releases one ``clk`` cycle early,
                                          within the runs' window
================================== ====== ============================================

Logic behind the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

Scan cannot test the logic between an SRAM's read data and the flops that
capture it while the array's content is unknown. The traced netlists
(``make sram-read-logic``, run 31) give these cells.

============================ =============== =============== ===============
Cells after the read data    Each slice      Top             Block
============================ =============== =============== ===============
All                          422             3,424           5,112
Also reaching a BIST flop    235             480             1,420
Functional flops only        187             2,944           3,692
============================ =============== =============== ===============

BIST reads every word of every SRAM with both values of every bit through
its compare (March C-, the ``mbist`` run on both routed netlists in every
release run). A read-data bit held at either value therefore fails the run,
and BIST reaches the cells that lead to its compare. A fault that holds the
compare's mismatch low would let BIST pass, and no fault has been injected
there to measure what it catches. The other 3,692 cells
(about 3% of the block's 122,000) are the refill multiplexer into each
slice's insert register, and the top's crossbar select of the read word and
the lanes' first stage of the finish-tag arithmetic. Neither scan nor BIST
tests them. They are verified in simulation only, by the testbench and on
the routed netlists. Release 1.5 adds a test-mode path from each SRAM's
write data to its read data, which lets scan reach them (below).

SRAM test bypass (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 puts a test-mode path around every SRAM and bank, made as an ECO
on release 1.4's routed layouts (Iller-PIFO plan, section SRAM test bypass).
While ``test_mode`` is high each SRAM's read data is its write data at the
macro pins, with the enables, addresses and the bank's mask select folded in
by XOR (Iller-PIFO interface, section Scan test). A capture then controls
the logic behind the read data from the chains and observes the logic in
front of the pins, and no captured flop depends on the arrays. With
``test_mode`` low the block is release 1.4 in function.

BIST must run with ``test_mode`` low. With it high the compares read the
bypass, and every fail bit rises whatever the arrays hold (MBIST_STAT
``0x3FF`` for ``0x155``, ``make bist-test-mode``, runs 36 and 37).

The capture check runs on the ECO'd netlists against the patched RTL with no
mask: every one of the 21,941 chain flops is compared in all 128 patterns, at
both grades (runs 36 and 37). The traced netlists (``make
sram-read-logic-sram-bypass``) give both sides of the SRAMs in release 1.6,
before and after the ECO (run 39).

=============================================== ========== ========== ========== ==========
Cells                                           Slice      Slice,     Top        Top,
                                                           ECO'd                 ECO'd
=============================================== ========== ========== ========== ==========
Behind the read pins                            422        678        3,540      4,235
  controlled from scan in test mode             0          678        0          4,235
In front of the SRAM input pins                 5,040      5,040      5,258      5,258
  observed by a scan flop in test mode          2,815      5,039      2,672      4,853
=============================================== ========== ========== ========== ==========

The figures are the 800 MHz grade's. At 1 GHz the slice has 653 cells
behind its read pins and 5,077 of 5,078 in front of its pins observed, and
the top 4,260 and 5,001 of 5,407. Without the bypass about 2,200 to 2,300
cells in front of each slice's SRAMs and 2,600 at the top reach no scan
flop.
The counts are structural (a path exists with ``test_mode`` at
1), so they bound what a pattern set can reach from above.

What scan still does not test is tested by BIST alone: the arrays, the read
pins' wires into the multiplexers and the multiplexers' array inputs, one
stuck-at value of each ``test_mode`` buffer and inverter (138 cells at the
top and 37 in each slice are held at one value), the 400 tie cells on the
banks' constant mask bits, and the one cell in each slice (four at the
800 MHz top, six at 1 GHz) whose only observer through the bypass is a
BIST compare, which reads read bits 63 to 61 of a bucket SRAM and 63 to 56
of a bank. The compare sees those bits in a capture only when the BIST
engine's state lines up with them, and no random capture of the check
observed them, so a tester's pattern set must target them on their own.
At the 800 MHz top one more cell, in front of a bank's mask bit 45, reaches
no scan flop even through the bypass (run 39).

The capture check loads three flops that halt a slice (the run bit into it,
BIST seen and the BIST engine running) with a 1 in one pattern of 16
instead of one in two, since with them set a bucket SRAM's read data
reaches the insert register in under 1% of the captures. The removed fold
of the check's bad input is still caught in only a few patterns of each
slice, so other single faults of the bypass can escape 128 random patterns.
No pattern set for a tester exists, and no fault coverage is measured.

With ``test_mode`` high during shift, the read-side logic now follows the
chains on every shift cycle. Shift power and its IR drop have not been
estimated.

Memory BIST
-----------

A TAP instruction starts March C- on all 24 SRAMs at once: the eight flow
banks under the sequencer at the top and the four bucket SRAMs of each slice
under the slice's own engine. The TAP is IEEE 1149.1 with a 4-bit instruction
register, and its instructions are given in Iller-PIFO interface, section Test
access port.

#. Load MBIST_RUN (``0010``) and shift a 1 into its data register. The run
   bit crosses into ``clk``, every ``enq`` port closes, and every ``deq``
   port and the drop port go idle. An entry offered on a ``deq`` port is
   withdrawn.
#. Load MBIST_STAT (``0011``) and read its 10 bits. Bit 0 is banks done and
   bit 1 banks fail, and bits 2s + 2 and 2s + 3 are done and fail of slice s.
   A fail bit is valid once its done bit is high. A pass reads ``0x155``.
#. Load MBIST_RUN and shift a 0, or reset the TAP. The status clears and the
   SRAMs return to functional use.
#. Assert ``rst_n`` as in the start-up above. The block takes traffic again
   only after this reset.

================================== =============================================
Item                               Value
================================== =============================================
Duration                           about 2,600 ``clk`` cycles (3.3 us)
Every done bit high                within 2,800 ``clk`` cycles (3.5 us) of the
                                   ports closing
Status read                        at least three ``tck`` cycles after the last
                                   done bit rose
Passing status                     ``0x155``
================================== =============================================

BIST destroys the SRAM contents and the flow state, and every queued entry
and drop notice in flight is lost. The run bit must be 0 before ``rst_n`` is
asserted, because ``rst_n`` does not reach the TAP and a run bit still at 1
would start BIST again.

The testbench's ``test=mbist`` run follows these steps and reads ``0x155``.
In run 20 it passes on the routed netlist of each level, in the gatesim check
of each level's sign-off (item ``final/test=mbist``, from three random
starts and from all ones, ``seed1``, ``seed2``, ``seed3`` and ``ones``), and
likewise on the synthesized netlists (item ``synth/test=mbist``). The slice's
gatesim check runs it in the block's testbench with the slice's netlist in
all four slices and the top as RTL. The top's gatesim check runs the top's
netlist with each slice simulated as its RTL, which is how sign-off always
takes a hardened block at the level above. The project's own check ``make
netlist-bench`` runs every run of the bench, BIST included, on the top's
routed netlist with the slice's routed netlist in all four slices, from an
all-x start without timing, and all twelve pass on the release netlists
(run 24).

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/`` and
ends with a read-back check, which reads each SDC on the hand-off netlist at
every corner and checks the views against each other (``check.txt``). In the
names below, LEVEL is ``iller_pifo`` or ``pifo_slice``.

============================= ====================== ===============================================
View                          File                   Made from
============================= ====================== ===============================================
GDS                           LEVEL.gds              the routed layout merged with the kit's cells,
                                                     and at the top with the slice's GDS. The SRAM
                                                     and bank cells are empty, because the kit has
                                                     no layout for them.
LEF abstract                  LEVEL.lef              the top's routed database, with every M8 and M9
                                                     strap as a shape of its supply pin, and the
                                                     slice's abstract that the top was built on
Liberty, slow, typical, fast  LEVEL_CORNER.lib       a timing model of each routed level, one corner
                                                     a session, from an SDC without the driving cell
Netlist                       LEVEL.v                each level's routed netlist, scan chains
                                                     included
SPEF, each corner             LEVEL_CORNER.spef      the one extraction of each routed level
SDC, each mode                LEVEL_MODE.sdc         the committed constraints of func, mbist and
                                                     shift, resolved on the routed database so that
                                                     they read on their own
Pin order                     LEVEL_pins.csv         ``scripts/pin_order.tcl`` on the routed DEF
Bump map                      iller_pifo_bumps.csv   ``scripts/bump_map.tcl`` at the top's floorplan
============================= ====================== ===============================================

In run 20 the read-back check read all 27 views, thirteen of each level and
the bump map, and ended with HANDOFF CHECK PASS. It found the following.

=================== ================================ ================================
View                ``pifo_slice``                   ``iller_pifo``
=================== ================================ ================================
LEF abstract        90.72 x 136.08 um, 230 signal    267.57 x 276.48 um, 606 signal
                    pins, outline and pins as in     pins, outline and pins as in
                    the DEF, supply pins on M6,      the DEF, supply pins on M7, M8
                    obstructions on 10 layers        and M9, obstructions on 13
                                                     layers
Netlist             230 port bits in 11 buses as in  606 port bits in 13 buses as in
                    the LEF                          the LEF, four ``pifo_slice`` on
                                                     the pins of the slice's LEF
Liberty, each       read by the timer, 230 pins and  read by the timer, 606 pins and
corner              458 arcs, at 0.63 V and 100 C,   1,037 arcs, at the same three
                    0.7 V and 25 C, 0.77 V and 0 C   corners
GDS                 top cell as the LEF, the SRAMs   top cell as the LEF, four slices
                    empty                            merged, the SRAMs and banks
                                                     empty
SPEF, each corner   22,939 nets, one extraction in   33,970 nets, one extraction in
                    all three files                  all three files
SDC, each mode      read back on the netlist at      the same, with clocks ``clk``
                    slow, typical and fast with no   and ``tck``
                    message, clock ``clk``
Pin order           230 pins on their LEF and DEF    606 pins on their LEF and DEF
                    shapes, all on the east edge     shapes, 266 north, 289 south
                                                     and 51 west
Bump map            \-                               36 sites, 16 VDD and 16 VSS on
                                                     their M9 pins under a 16 um
                                                     pad, 4 monitor sites over the
                                                     DEF's M9 keep-outs
=================== ================================ ================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. The SRAM and bank Liberty of the kit is typical
only, so the slow and fast views time those cells at their typical delays.
The drop maps in doc/images (``make ir-map``) are committed with the
documents and are not among the hand-off views.

The 1 GHz speed grade
---------------------

The 1 GHz grade is the same block built for ``clk`` at 1.0 ns: the same RTL,
ports, pin shapes, outline, keep-outs, macro places and bump map, so it
drops in where the 800 MHz grade sits. Its cells keep the names
``iller_pifo`` and ``pifo_slice``. The views come from ``make handoff`` in
``build/handoff_1ghz/`` under the same file names as the 800 MHz grade's in
``build/handoff/``, and a chip takes one grade or the other, never both.
``make footprint-check GRADE=1ghz`` compares the two grades' layouts and
bump maps and found them equal (runs 28 and 30).

Timing
~~~~~~

``tck`` stays at 40 ns and the shift clock at 10 ns. The ports keep their
outside budgets in ps, so less is left inside.

=========================== ============== ============== ==============
Ports                       Outside        Inside, 1 GHz  Inside, 800 MHz
=========================== ============== ============== ==============
``enq*``                    560 ps         402 ps         652 ps
``deq*``, ``drop*``         625 ps         337 ps         587 ps
``scan_*`` (func, mbist)    625 ps         337 ps         587 ps
=========================== ============== ============== ==============

The slice's ports have a budget of 710 ps against the mean arrival, where the
800 MHz slice has 960 ps, and the slice keeps 252 ps inside at both grades.
A chip that puts its own logic on a slice boundary must hold to those
figures, but the block's own spine is the only neighbour of the slices.

============================== =============== =============== ===
Figure                         pifo_slice      iller_pifo      Run
============================== =============== =============== ===
Worst setup, SS, func          +60.6 ps        +25.3 ps        38
Worst setup, SS, mbist         +60.8 ps        +25.3 ps        38
Worst setup, SS, shift         +5,778.7 ps     +630.3 ps       38
Worst hold, SS, every mode     +27.1 ps        +26.7 ps        38
Worst hold, FF, every mode     +9.6 ps         +8.0 ps         38
============================== =============== =============== ===

The project's flat timing of both routed levels together gave +0.4 ps of
setup in func and mbist and +653.9 ps in shift at SS, and +22.3 ps and
+9.5 ps of hold at SS and FF in every mode (run 38). The func path runs from
slice 1's last chain flop to ``scan_out[7]``, which carries data only in
shift.

The clock trees measure a mean insertion of 164.4 ps in the slice and
324.5 ps at the top at SS in sign-off's clock check, with 13.9 ps and 19.3 ps
of skew, against the same budgets of 180 ps and 350 ps as at 800 MHz.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off takes both from the workload run at 1.0 ns, over the same phase as
at 800 MHz (1,024 to 5,194 ns, 4,170 cycles), with each SRAM and bank
counted at 3.125 mW at full rate. The grid and bumps are the 800 MHz
grade's.

================================= ================ ================ ===
Figure                            1 GHz            800 MHz          Run
================================= ================ ================ ===
Slice power                       21.77 mW         17.24 mW         30
Block power                       130.9 mW         103.9 mW         38
Slice drop, VDD and VSS           0.241%, 0.225%   0.196%, 0.184%   38
Top drop, VDD and VSS             1.539%, 1.412%   1.230%, 1.131%   38
Both levels at 1.25 x the power   2.23%, 2.05%     1.78%, 1.64%     38
================================= ================ ================ ===

The shares of 0.5% in the slice, 1.9% at the top and 3% over both levels
at 1.25 times the power hold, so the grid needed no change for the grade.
The top's worst pins are on the same banks as at 800 MHz, ``g_bank[2]`` on
VDD and ``g_bank[6]`` on VSS, in bump cells B2_3 and B3_3, and the slices'
supply pins see at most 1.007% on VDD and 0.836% on VSS. The drop maps are
doc/images/ir_map_vdd_1ghz.png and ir_map_vss_1ghz.png. These figures rest
on the same typical-only SRAM views and fixed SRAM power as at 800 MHz, so
they are estimates.

What is not closed
------------------

In runs 30 and 34 the slice is signed off at both grades (SIGNOFF PASS, 27
checks), as the 800 MHz slice was in runs 20, 23 and 28. The block is not,
because the top's run is SIGNOFF OPEN at both grades. Its 27 other checks
pass, and its DRC is open on its row in signoff/pending, which records it as
a fault of the sign-off command (a row marked ``tool:``).

* The top's DRC. Sign-off draws an SRAM that has no layout as its LEF pins,
  but only at the level that places it. At the top the slices' SRAMs are not
  drawn, so the slice's via pads on the SRAMs' M4 supply pins stand alone and
  rule M4.W.3 marks their ends (464 markers in runs 20, 23, 28, 30, 34, 37,
  38, 39 and 40 at 800 MHz and in runs 26, 28, 30, 34, 37, 38, 39 and 40 at
  1 GHz, the installed sign-off version tried again in runs 30, 34, 37, 38, 39
  and 40). ``make drc-nested`` passed, with every marker on those pins, and
  the slice's own run, which draws them, is clean. The deck runs on a sample
  of 10 um windows, 152 of the top's 756 and 36 of the slice's 140. Two more
  draws of the windows (run 19, ``--seed 1`` and ``--seed 2``) found no marker
  in the slice and 610 and 998 M4.W.3 markers at the top, all on those pins. A
  DRC of the merged GDS that does not draw the SRAMs' pins will see the same
  markers.
* Design review S12. A smallest rank above the boundary of a bucket that
  became the lowest with a front part in any order joins the bucket's tail,
  and reaches ``deq`` only once every entry ahead of it has been refilled,
  against the specification's 10 cycles. With a whole bucket of 63 entries
  ahead that takes 74 cycles at a watermark of 4 or more, and 138 at
  watermark 2, where a refill comes about every other cycle. The review
  cases S12 and S12A to S12C find these figures by sweeping the send cycle
  (run 38), ``make review-check`` fails on them (S8 to S11 and S13 pass),
  and signoff/pending lists them. Three rules that keep the smallest
  ranks of two buckets from write time met 10 cycles in this case, but each
  missed in other cases, and each needs 120 to 153 more flops than the
  slice's scan chains can take and more area than its utilization allows
  (run 21). It is a known limitation of the released slice.
* The spill buffer's capacity of 8 cannot be reached at the ports. Its ready
  falls once four entries are held, and at most three more can join it
  after that (run 16). The testbench fills it to six entries.
* Mutants. Sign-off catches 27 of the 30 drawn mutants in the slice (19 of
  20 in the control logic) and 27 of 30 at the top (18 of 20), with one more
  at each level proven equal, at both grades (run 30). The survivors lie in
  the clock gates' test enable, the slice's BIST flag, the reset of the
  restore flag of the spill put-back, an SRAM write from the store, the
  select of the SRAM of the bucket above, a term of the switch read, the
  pointer of the free scrub visits, and the pass of a direct write from an
  empty lowest bucket to the window. Run 16 shows the first six kinds equal
  at the ports in functional operation, by proof or by a reason with a
  simulation that reaches each term. In test mode the clock gates' test
  enable does matter, and the scan capture check fails on ``test_mode`` held
  low where the slice forms it, which is the slice's surviving mutant of that
  kind (run 31). The scrub pointer's mutant is new in
  run 20, and the release record (run 20) shows it equal at the ports too,
  since the forced visits reach every flow word on their own. The pass
  mutant survives since run 29: it delays such an entry within the refill
  bound and changes only an order that the specification leaves free, and
  the bench of release 1.2 had caught it only through a drop that its phase
  gave.
* Timing through the SRAMs and banks, power and IR drop rest on the kit's
  typical-only SRAM and bank views and are estimates.

Some checks were not run. No DRC of the merged GDS has drawn the SRAMs'
pins, since the kit has no layout for them, and no gate-level simulation of
both routed netlists together has had timing. No test patterns for a tester
exist, the fault coverage of the capture check's random patterns has not
been measured, and the 3,692 cells behind the SRAMs' read data that reach
only functional flops are tested by neither scan nor BIST. The SRAMs and
banks have not been timed beyond their typical views.
