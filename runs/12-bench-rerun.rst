Run 12: the bench's checks again after two new directed tests
=============================================================

Commands: ``signoff run signoff/pifo_slice.toml --only
lock,design,bench,coverage,mutants,gatesim`` and the same for
signoff/iller_pifo.toml, each with its own output folder, at commit
7b8fe65, on the layouts of run 11 (4 and 10 threads).

Commit 7b8fe65 changes only the testbench. The mbist run now requires every
done bit 2,800 cycles after the ports close, and the window run sweeps a
refill that waits for a full window in all four slices rather than slice 0
alone. Both targets of these tests were survivors of run 11.

================================= ======================== ========================
Figure                            Run 11                   Run 12
================================= ======================== ========================
Slice mutants, all                26 of 30                 26 of 30
Slice mutants, control            18 of 20                 19 of 20 (108 caught)
Block mutants, all                28 of 30                 28 of 30
Block mutants, control            18 of 20                 19 of 20 (99 caught)
Block lines, branches             99.4%, 95.6%             99.4%, 95.6%
Slice lines, branches             99.6%, 97.6%             99.6%, 97.6%
Bench, both levels                12 runs pass             12 runs pass, 3.2 G packets/s
Gate-level runs, both levels      24 of 24                 24 of 24
================================= ======================== ========================

Both runs ended SIGNOFF PARTIAL with every check that they ran passing. The
survivors that stay are the restore flag's reset, the clock gates' test
enable, ``store_live``, one slot and lane of ``drain_has`` and one select bit
of ``slot_free`` in the slice, and a slice's clock gate test enable, its BIST
flag and the ``!to_window`` term of ``switch_read`` at the block. For each a
port-level test was looked for. The restore flag is 0 after the first reset
cycle and everything that reads it is held in reset longer. The test enables
only act with ``test_mode`` high, where the ports are not specified, and the
scan shift check covers them on the netlist. The block holds the slices in
reset after a BIST run, so their BIST flag is not seen at its ports. The
``store_live``, ``slot_free`` and ``switch_read`` terms change an internal
decision but no dequeue, as compared cycle for cycle. The ``drain_has`` slot
needs a spill buffer deeper than three entries, which no run reaches, and a
refill that is taken from the spill buffer and then put back by a spill is
not reached either.
