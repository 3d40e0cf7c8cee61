Run 08: whole sign-off of both levels
=====================================

Commands: ``signoff run signoff/pifo_slice.toml --record`` and
``signoff run signoff/iller_pifo.toml --record``, in a clean worktree at
commit 3b155e5 with the layouts of runs 04 and 07 (the slice re-routed with
the M2 rails of run 06), 3 and 4 cores. The slice was run once more at
commit e06fad3, with the bench's new tests for its surviving mutants.

Before this run the top's GDS put its three mirrored or turned slices beside
their places, because the DEF reader turned each copy about its origin
before the slice's layout was read. LVS found the cells moved. The merge now
moves each copy of a hardened block onto the outline that the DEF gives. The
top's configuration also gained the descriptor's unused bits [21:0] as
unread inputs and the TAP's crossings.

Slice, at 3b155e5: SIGNOFF OPEN. Every check passed except mutants (24 of
30), which stood in the pending list. At e06fad3, with four new directed
tests in the bench, the slice's whole run gave SIGNOFF PASS: 27 checks
passed, mutants 27 of 30 and 18 of 20, setup +60.6 ps, hold +11.2 ps, power
16.6 mW with each SRAM at 2.5 mW.

Top, at 3b155e5: SIGNOFF FAIL, 25 checks passed, among them slack in every
mode and corner (setup +78.5 ps, hold +7.6 ps), clocks, LVS, routing,
crossings, equivalence, gate-level simulation, bench, coverage and mutants.
Four failed:

=========== ==================================================================
Check       Result
=========== ==================================================================
electrical  one pin over its slew limit at SS in every mode: ``u_slice2/scan_en``
            256 ps against 229.7 ps
ir          2.44% on VDD and 2.70% on VSS against 1.9%, worst in the middle
            of the spine (133.7, 148.2 um)
drc         470 markers of M4.W.3 around the west test pins in the horizontal
            channel, and 42 of V1.S.3 in the spine
levels      the slice's passing run was made in another build folder
=========== ==================================================================

The spine's grid still lands via stacks on bare M1 rails, the cause of the
slice's V1.S.3 markers in run 05, so the same change (M2 rails over M1)
applies there. The M4.W.3 markers sit where the test pins take every track
of the 3.24 um channel.

The IR figure comes from feeds over the top's own supply pins. The bump map
is not read as the sources yet, so the figure is not the one that the bumps
give. The worst drop lies where the spine's M5 and M6 straps were halved in
run 07 to route the top.
