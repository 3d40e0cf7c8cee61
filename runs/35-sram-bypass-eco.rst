Run 35: the SRAM test bypass ECO, placement of the multiplexers and first sign-off
==================================================================================

The ECO of the Iller-PIFO plan, section SRAM test bypass, made by
``make sram-bypass`` (flow/sram_bypass.tcl) on the release 1.4 databases of
run 34 at both grades, slices first. Each try ran the script on four router
threads, about three minutes a level. Slack here is the router's own, on its
extraction of the ECO'd layout at the slow corner, with the same SDC and
derates as the flow's final stage. The released 1 GHz top reads +11.5 ps
there (sign-off +11.2 ps), and the other levels 46 to 60 ps.

Where to put the multiplexers
-----------------------------

First we followed the plan to the letter: one AO22x2 a read bit at the
centroid of its loads, each XOR beside its write-data pin. The slices and the
800 MHz top kept their slack, but the 1 GHz top missed::

    corner     setup_ps       tns_ps    failing      hold_ps
    slow          -55.6      -1173.9         45         26.1

    g_bank[0].u_bank.u_regfile/rdata_out[43]      239.8  602.1 v
    g_bank[0].u_bank.bypass_mux_43/A1 (AO22x2)     11.1  613.2 v
    g_bank[0].u_bank.bypass_mux_43/Y  (7 loads, 28.0 fF, slew 133.3)   87.2  700.4 v
    _43588_/A1 (AO222x2_ASAP7_75t_SL)              ...   -55.6 slack at g_lane[3].u_lane.s2_product_high[17]

A bank's read bit feeds up to seven loads across the spine. At the centroid
the AO22 drove all of that wire itself, 87 ps with a 133 ps edge into the
next gate, where the SRAM had driven it at no cost. The AO22's write-data
input also pulled each write net out to the loads: the SRAM-input paths
lost up to 100 ps, 64 ps at the median, and a read address of bank 4 came
down from 79.6 to 40.6 ps.

Attempt 2 placed each multiplexer by the read bit's released slack, which
the script now reads before it edits. A bit with 150 ps or more keeps one
AO22 at the SRAM's edge beside its write pin, so the write net gains no
wire. A bit with less gets an SLVT AO22 beside each group of its loads
within 5 um, fed from a tap buffer at the write pin, and the SRAM keeps the
long wire. Each XOR moved beside the pin that it folds. Cells on paths
under 10 ps were then swapped to SLVT. The 1 GHz top came to +9.4 ps after
50 swaps, but 37 of them were clock buffers, since a path from a bank starts
at its clock pin, and sign-off's ``[frozen]`` check failed on the clock
tree. With every cell that drives a clock net left alone, two swaps
remained and the top read -0.1 ps.

Attempt 3 tried faster multiplexers for the copies, holding the rest. The
critical copy drives five loads (3.3 fF) at 38.6 ps:

================================================= ============== =============
Copies beside the loads                           Cells added    1 GHz top, ps
================================================= ============== =============
AO22x1, groups within 5 um                        1,141          -0.1
two NAND2 (x1, then x2), shared NAND at the pin   1,506          -0.4
two NAND2 (x1, x1)                                1,506          -1.7
AO22x1, one copy a load                           1,547          -4.1
AO22x1, the path's scan flops swapped too         1,141          +3.3
AO22x2 where a copy drives three loads or more    1,141          +5.8
================================================= ============== =============

The NAND pair gained nothing: the second stage's input loaded the first as
much as the AO22's output stage costs. One copy a load put 691 copies on
the banks' read nets, and their wire slowed the SRAM's edge. What closed
the top was the capture flops of the multiplier paths (SDFHx1 to its SLVT
twin) and AO22x2 copies for the groups of three loads or more. The setting
of the last row is the one kept.

First sign-off
--------------

Sign-off of the four ECO configurations on those layouts, four threads
each. Both slices passed every check but ``record``, which wants the run's
row in runs/signoff.csv, so a ``--record`` run had to follow. The 800 MHz
top failed ``electrical``::

    fail slew/func/SS: 7 pins over; worst u_slice1/test_mode 0.5584 ns (at most 0.2454),
      u_slice0/test_mode 0.5379 ns (at most 0.2454)

Each slice hung its four select roots on its ``test_mode`` pin, spread
over the slice, so the slice's view gave the pin 28.0 fF where it had
2.8 fF, and the top's ``test_mode`` net could not drive four of them. The
ECO script now puts one BUFx8 beside the driver of ``test_mode``'s net (the
slice's pin, the top's port buffer) to feed every root. The pin reads
3.7 fF again. That run was stopped before its DRC and mutants finished,
since the layouts were to change. Run 36 signs off the layouts with that
buffer.

================================ ========== ============ ============ =============
Level                            Cells      Setup ps     Hold ps      SLVT swaps
                                 added      slow         fast
================================ ========== ============ ============ =============
pifo_slice                       333        +50.1        +11.7        0
pifo_slice_1ghz                  333        +46.4        +9.4         0
iller_pifo                       1,030      +55.7        +7.7         0
iller_pifo_1ghz                  1,142      +5.5         +9.5         7
================================ ========== ============ ============ =============

The router's figures of the kept layouts, in its ``slack.rpt`` of the
stage. The slack of the released layouts on the same extraction was +50.0,
+46.5, +59.5 and +11.5 ps. Not run here: flat timing, the own checks and
the path table, which run 36 gives.
