Run 06: second whole sign-off of the slice
==========================================

Command: ``make build/pifo_slice/final/final.gds`` and
``signoff run signoff/pifo_slice.toml -j 8 --record`` at commit c97f457, in a
clean worktree with its own build folder. 12.6 minutes for the sign-off run.

Two changes followed run 05. The slice's grid doubles its M1 rails with M2
rails, as the kit's own grid does, so no via stack lands on a bare M1 rail
beside a signal's V1. The slice's bench runs all twelve runs of the block's
bench instead of the workload alone.

============ ================= =================================
Check        Run 05            Run 06
============ ================= =================================
drc          40 V1.S.3 markers pass
coverage     branches 87.3%    pass: lines 99.6%, branches 99.2%
mutants      17 of 30          24 of 30 (bar 26); control passes
all others   pass              pass
============ ================= =================================

Main figures of run 06 (runs/signoff.csv holds them all):

===================== ====================
Figure                Value
===================== ====================
Setup slack, SS       +60.6 ps (func)
Hold slack, FF        +11.2 ps
Clock latency, skew   159.7 ps, 16.4 ps
Port skew             7.2 ps
Placed cells          21,011
Utilization           53.1%
Power (workload)      25.8 mW
Static IR drop        0.14% (limit 0.5%)
===================== ====================

The power figure still counts each SRAM's clock energy from the kit's view
(19.2 mW of macro power for four SRAMs, 4.8 mW each against the locked
2.5 mW). Sign-off now reads copies of the SRAM views without power groups,
so the next run counts 2.5 mW each. The IR drop stays well inside the
slice's share either way.

Mutants is the one check that fails. Of the six survivors, one needs
``test_mode`` and the others sit in the spill buffer's drain, the boundary's
bookkeeping, a spill to a full bucket, the window's bucket numbers and the
watermark's range check. They need better directed tests, not changes to
the design.
