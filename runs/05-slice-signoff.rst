Run 05: first whole sign-off of the slice
=========================================

Command: ``signoff run signoff/pifo_slice.toml -j 8 --record`` on the
layout of run 04, first at commit 28f7913 and again at eb1a525, in a clean
worktree with its own build folder.

The first attempt stopped most netlist checks at once. The routed netlist
declared ``clock_macro_0`` both as a net and as the buffer that drives it,
which Verilog allows in the layout database but not in the written netlist,
and the flow's scan-enable and test-enable trees named their nets the same
way. The checks that read the netlist (rtl, structure, crossings, equiv,
gatesim, power, ir) ended in errors, and 278 nets came out without
parasitics. The bench, coverage and mutants did not build, because the slice
is tested inside the block's bench and its configuration lacked the top's
register file model. The flow now names each buffer's net apart, and the
configuration lists the register file.

The second attempt (eb1a525) passed 24 checks and failed three:

=========== ============================================================
Check       Result
=========== ============================================================
slack       pass, setup +73.2 ps at SS, hold +11.9 ps at FF
equiv, rtl  pass
gatesim     pass, synthesized and final netlists
power, ir   pass
crossings   pass
lvs         pass (metal traced to the cells' pins, no device deck)
coverage    fail: branches 87.3% (lines pass), the slice's bench ran only
            the workload
mutants     fail: 17 of 30 and 13 of 20, for the same reason
drc         fail: 40 markers of V1.S.3 in 36 of 126 windows
=========== ============================================================

The DRC markers are corner-to-corner spacings between two V1 cuts. Each lies
between a six-cut via stack from a bare M1 rail up to an M5 strap and a
signal's V1, or a V1 inside a scan flop, diagonally beside it. The router does
not check this rule. The kit's own grid doubles the M1 rails with M2 rails and
lands no stack on bare M1, so the slice's grid now does the same. The slice's
bench now runs all twelve runs. Run 06 is the sign-off after both changes.

The figures of the second attempt are in runs/signoff.csv.
