Run 09: the top's IR drop, DRC, slew and flat timing
====================================================

Commands: the layout stages of both levels (``make pifo_slice-final
iller_pifo-final``, 4 threads) at commit 6dab02b, then ``signoff run
signoff/iller_pifo.toml --only electrical,ir`` and ``--only drc``, the
slice's whole run (``make signoff-slice``) and ``make flat-timing``, each
with its own output folder. The RTL is that of run 08.

Run 08 fed the top's grid at the M9 straps' ends on the north and south
edges, because the sign-off configuration named no sources, and it read
2.44% on VDD and 2.70% on VSS in the middle of the spine. The grid is now fed
at the bumps. ``scripts/bump_sources.tcl`` puts a point every 2 um where a
16 um pad over each core bump site covers its rail's M9 straps (144 points
for VDD, 288 for VSS, none at the four monitor sites), and
signoff/iller_pifo.bumps.toml holds them. The run 08 layout with those
sources read 1.42% and 1.19%, and run 09's layout reads:

=================== =================== ===================================
Check               Run 08              Run 09
=================== =================== ===================================
IR drop VDD         2.44% (edge feeds)  1.08% at g_bank[5].u_bank.u_regfile
IR drop VSS         2.70% (edge feeds)  0.91% at clock_macro_6
Worst slew at SS    256 ps at           195 ps at vtime[114] (limit 320)
                    u_slice2/scan_en
                    (limit 229.7)
V1.S.3 markers      42                  0
M4.W.3 markers      470                 0 with the SRAM pins drawn (below)
=================== =================== ===================================

The spine's grid now has M2 rails over the M1 rails, as the slice has had
since run 06, so no via stack lands on a bare M1 rail beside a signal's V1.
The scan-enable tree takes the slices' own ``scan_en`` pins among its loads,
clustered by the pin's place, so the far slice's pin gets a buffer near it.

The M4.W.3 markers of run 08 were not at the test pins, as run 08's record
said. All 470 lie at the ends of the slices' via pads on the SRAMs' M4 supply
pins (0.216 x 0.096 um, and 0.096 um is an even multiple of the minimum
width). Sign-off draws an SRAM without layout as its LEF pins at the level
that places it, where those pads merge into the pins, and leaves out the
markers among the pins. At the top the SRAMs are inside the slices and are
not drawn. We tried drawing each SRAM's LEF pins into the GDS: the top's
M4.W.3 markers went away, but the abstract's own pins broke M4.S.2 (signal
pins 24 nm from the supply strips), 72 markers in the slice's own run and 168
in the top's, so that change was taken back. With the SRAMs empty again the
slice's whole run gave SIGNOFF PASS (28 checks). The top's DRC stays open as
a fault of the sign-off command, and ``make drc-nested`` checks that every
marker of the top lies on those SRAM pins. On run 08's markers it found the
42 V1.S.3 markers off them and failed, as it should.

Flat timing on the routed netlists and parasitics of both levels failed hold
at FF by 1.5 ps on two enqueue inputs (``enq3_desc[54]`` to
``g_enq[3].u_port.skid[32]``). The port reference of the flat run is a slice
register, clocked 8.4 ps earlier than the top's own reference register, so
the same path had +7.0 ps at the top alone. A hold margin of 20 ps at the
clock tree stage ran out of hold buffers (RSZ-0060), 20 ps after global
routing moved the miss to ``scan_in[16]`` (-3.3 ps), and 16 ps after global
routing gave +0.4 ps, which the flow now uses.

Not run here: the top's whole sign-off (run 10 follows with the S6 RTL).
The layout stages are now redone on a change of their inputs' content, not
dates, and a slice rebuilt from the same inputs gave the same DEF byte for
byte.
