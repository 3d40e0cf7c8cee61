Run 16: tests for the mutants that survived run 15
==================================================

Commands: ``signoff run signoff/pifo_slice.toml -j 2 --only mutants --out
build/signoff/pifo_slice.mutants``, the same for signoff/iller_pifo.toml, and
``--only lock,design,bench,coverage`` for each level with an output folder of
its own, at commit ca0602d. The RTL is the one frozen at a802cd1, and only the
testbench changed.

Run 15 left eight mutants that no bench run caught, five in the slice and
three at the block. We read the RTL behind each and looked for a stimulus
from the interface whose outcome at the ports would differ. One of them, a
lane compare of the spill buffer's drain, needed a spill buffer holding six
entries, and the new sweep ``spill buffer six deep`` in the spill order run
catches it. For the other seven we found no test of the specification
that tells them from the design. Yosys proves three of them equal, two of
those with ``scan_en`` and ``test_mode`` low as the interface requires in
functional operation, and proves a fourth equal outside reset. The reasoning
for that one's reset cycles and for the other three is given below, each
with a simulation that reaches the mutated term.

Each mutant was rebuilt for these runs as a copy of the RTL in the build
folder with the one line changed as the sign-off command describes it,
never in rtl/. Our own simulation runs of these copies define SYNTHESIS,
because the sign-off command's mutated build has none of the RTL's own
checks, so only the bench's checks at the ports can catch a mutant there
as well.

========= ================================================== =========================================== ======== ========
Mutant    Term                                               Test or reason                              Run 15   Run 16
========= ================================================== =========================================== ======== ========
slice 0   ``bucket_ctrl.sv:772``, reset of ``restore_valid`` equal outside reset (proof), and in reset   survived survived
                                                             only unread spill buffer data differ
slice 7   ``pifo_slice.sv:49``, ``test_mode`` term of the    equal with ``test_mode`` low (proof)        survived survived
          clock gates' test enable
slice 15  ``bucket_ctrl.sv:562``, ``store_live``             the extra SRAM write goes to a slot that is survived survived
                                                             never read before it is written again
slice 24  ``bucket_ctrl.sv:607``, ``drain_has``, slot 5 for  spill buffer six deep, review run           survived caught
          SRAM 0
slice 110 ``bucket_ctrl.sv:497``, ``slot_free``, select of   a read one cycle later, seen only in the    survived survived
          the SRAM for the bucket above                      ready's timing, which the interface leaves
                                                             to the spill buffer
block 6   slice 3, test enable of bucket 9's clock gate      equal with ``scan_en`` and ``test_mode``    survived survived
                                                             low (proof)
block 21  slice 2, ``pifo_slice.sv:98``, ``bist_seen``       the top holds its traffic logic in reset    survived survived
                                                             from the first BIST cycle to the next reset
block 93  slice 2, ``bucket_ctrl.sv:540``, ``!to_window`` in equal in every state (proof)                survived survived
          ``switch_read``
========= ================================================== =========================================== ======== ========

============================ ======================== ========================
Figure                       Run 15                   Run 16
============================ ======================== ========================
Slice mutants, all           26 of 30                 27 of 30 (90%)
Slice mutants, control       19 of 20                 19 of 20 (95%)
Block mutants, all           28 of 30                 28 of 30 (93.3%)
Block mutants, control       19 of 20                 19 of 20 (95%)
Block lines, branches        99.6%, 96.6%             99.6%, 96.6%
Slice lines, branches        100%, 99.3%              100%, 99.3%
Bench, both levels           12 runs pass             12 runs pass, 3.2 G packets/s
============================ ======================== ========================

Spill buffer six deep
---------------------

The spill buffer has eight slots, and a wrong lane compare for slot 5 only
acts once six entries wait at once, with the sixth for an SRAM other than
SRAM 0. A write joins the buffer when a refill read takes its SRAM in the
same cycle, and it leaves as soon as its SRAM is free, so the buffer fills
only while the writes keep one SRAM busy and the refills meet it often. In
the new case the refills read buckets of two entries, in slots 0 and 1, so
they take SRAMs 0 and 1 in turn, and thirteen second packets of flows that
sit in other buckets' slot 0 are written to slot 1 of their buckets, all in
SRAM 1, back to back. The writes to buckets 2 to 7 land before those buckets
are read, so they keep SRAM 1 busy without taking reads away. At 20 timings
the order check reports::

    ORDER SUMMARY spill buffer six deep: order of each flow broken at 0 of 20 timings
    ORDER REACH spill buffer depth >= 4: 100 cycles, >= 6: 14 cycles (deepest 6 of 8); put-back of a buffered refill: 6 times

``make order-check`` now fails where the buffer never holds six entries, and
it did so on a copy of the bench without the new sweep (deepest 4). On the
copy of mutant 24 the review run fails at 6 of the 20 timings, where the
entry in slot 5, meant for SRAM 1, is drained into SRAM 0::

    ERROR cycle 238862: deq0 gave handle 44690 (flow 52, rank 0x03561), which is not queued
    ERROR cycle 244816: handle 50085 (flow 692, slice 0, enqueued in cycle 238780) never left
    ORDER SUMMARY spill buffer six deep: order of each flow broken at 6 of 20 timings

The sign-off command's own mutant run agrees (mutant 24 caught by
``test=review``). The buffer is never filled to eight. Its ready falls once
four entries are held, and at most six writes follow: the four that the
interface lets arrive after the ready falls, and two in the slice's own
stages. The refills of one bucket visit the SRAMs in turn and a bucket is
read two slots at least, so at most three of those writes can meet a read of
their SRAM. A put-back, the only other way in, needs a full window, which
those reads rule out. Seven would also need thirteen writes in a row to one
SRAM, each to a bucket of its own, beside the buckets being read, and we
found no layout of the sixteen buckets that gives it. The case runs on the
sign-off bench's simulator as well, with its handles in flat queues.

Proofs
------

Each proof reads the level's RTL and the mutated copy with ``read_slang -D
SYNTHESIS``, flattens both, maps their arrays to registers without merging
registers into read ports (``memory -nordff``), ties the named inputs, and
runs ``equiv_make``, ``equiv_simple`` and ``equiv_status -assert``. The
clock gate cell and the SRAM are black boxes on both sides. Registers are
paired by name and every pair is assumed equal, so a proof shows that the
next state and every output are the same functions of the inputs and the
state, and the two stay equal from any common state.

=========== =========== ================================== ==================================
Mutant      Module      Inputs tied                        Result
=========== =========== ================================== ==================================
93          bucket_ctrl none                               4,586 of 4,586 points proven
7           pifo_slice  ``test_mode`` = 0                  15,108 of 15,108 points proven
6           bucket_ctrl ``test_enable`` = 0                4,561 of 4,561 points proven
0           bucket_ctrl ``reset_n`` = 1                    4,587 of 4,587 points proven
=========== =========== ================================== ==================================

The same script fails where it should: on mutant 15 (2 points unproven,
``store_live`` and ``store_to_ram``), and on mutants 7, 6 and 0 with their
inputs left free (71, 2 and 1 points unproven).

Mutant 93 needs no constraint. It differs from the design only where an
enqueue for the lowest bucket goes into the window, and then
``enq_to_window`` is high, so ``insert_free`` (line 436), ``pop`` and
``pass`` are low, ``last_leaving`` (line 533) is low and ``switch_read`` is
low in both.

Mutants 7 and 6 change only the test enable of clock gates, which is
``scan_en || test_mode``. The interface requires both low in functional
operation, and the RTL has no scan chains (``scan_out`` is tied to 0), so
the term acts only with ``test_mode`` high, where the interface gives no
behaviour at the ports. On a netlist a capture with ``test_mode`` high would
show it. The project's scan shift check holds ``scan_en`` high, which opens
every gate through the other term, so it cannot see mutant 7, and a capture
check with ``test_mode`` high was not run.

Reasons for the others
----------------------

Mutant 0 holds ``restore_valid`` out of reset. The proof above makes the
two equal whenever ``reset_n`` is high, so only the reset cycles differ.

1. The slice's reset lasts at least four cycles: ``rst_n`` is low for at
   least four, and the top and ``slice_in`` only delay it.
2. In the first reset cycle ``restore_valid`` holds the same value in both,
   from the cycle before. At its end the mutant loads ``put_back &&
   bypass_busy`` (line 774) from registers that are still out of reset,
   while the design loads 0.
3. In the second reset cycle ``queue_count`` and ``bypass_busy`` are 0, so
   the mutant loads 0 at its end. Its flag is therefore high in that one
   cycle at most.
4. In that cycle the flag drives ``pool_push`` (line 596) and so
   ``push_here[0]``, since every ``pool_valid`` bit is already 0. The reset
   branch of ``pool_valid`` (line 633) wins, so only the lane, address and
   data registers of slot 0, which have no reset in either, take new values.
   ``enq_ready`` is in reset as well.
5. Those registers are read only through ``pool_valid[0]``: in ``from_pool``
   (line 495), ``drain_has`` (line 607) and ``read_pool``, and as the
   SRAM's address and data, which it ignores while ``ram_ce`` is low. The
   next push into slot 0 rewrites all three before ``pool_valid[0]`` rises.

A copy of the bench reset slice 0 at seven cycles around a put-back of a
refill taken from a write, at the six timings where one occurs. The
mutant's flag was high inside reset in 12 cycles against the design's 6,
and all 9,397 transfers at the ports were the same in the same cycles.

Mutant 15 also writes the store register to its SRAM in a cycle in which a
refill read takes the entry from the store (``read_store``).

1. ``from_store`` (line 493) needs the store's lane and address to be the
   slot being read, which is the head of its bucket, so the store holds
   that slot's entry, and the refill carries the same entry.
2. In that cycle ``store_on`` (line 603) is high in both, so no drain uses
   the lane, and the read is a hit, so ``sram_read`` is low on it. The
   design leaves the SRAM idle, and the mutant writes that entry to that
   slot.
3. The head then moves past the slot, and any spill buffer entry for the
   slot is dropped by the read. The slot is read again only after a new
   write to it (a spill to the head, or a tail write once the bucket has come
   round), which reaches the SRAM after the mutant's write, or after a spill
   puts the refill back, which writes the same entry into the slot again
   from ``bypass_data`` through the spill buffer (lines 597 to 599 and 774)
   in both.

The bench reaches the term in 89 cycles of slice 0 in the review run, 14
in the window run and 6 in the random drops run, and the transfers at the
ports of those runs were the same in every cycle.

Mutant 110 uses bit 1 of the lane alone when it asks whether the SRAM of
the bucket above is free. That path is used in a switch read and in the
cycle after it (``use_next``, line 542).

1. In a switch read the queue holds only the refill being popped, so every
   lane is free in both.
2. In the next cycle the queue holds the switch read. The mutant skips the
   read of the slot after it only where the switch read went to SRAM 0 or 2
   and its refill is not popped in that cycle, which happens when an
   enqueue takes the insert port. In the cycle after, the lowest bucket's
   path, which checks the right SRAM, reads that slot, or it does so once
   the window and its refills are below the watermark again.
3. The refill ahead of it waited for the insert port too, so the late read
   mostly costs nothing. Where the window reaches the watermark meanwhile,
   the late refill is read once it falls below again, which the interface
   allows as well. What differs otherwise is the cycle of one SRAM read,
   and so which write meets a read and waits in the spill buffer.

Transfers at the ports were the same in every cycle of the random, random
drops, window and review open runs, which reach the term in 2 to 24 cycles
of slice 0. In the review run the mutant took one packet of the spill
buffer flood a cycle earlier, at cycle 208577 against 208578, and that
packet (rank 1,367) then left one place earlier, ahead of a rank of 2,390
that it had followed, which the order rules allow for entries that reach
the slice in different cycles. The interface ties the ready to the spill
buffer's fill and leaves the cycle of each SRAM read open, so no test of the
specification can judge this.

Mutant 21 never sets ``bist_seen`` in slice 2, so the slice's functional
logic runs again once its BIST engine is idle.

1. The top's ``bist_hold`` and ``mbist_ctrl``'s ``slice_run`` take the
   synchronized run bit at the same edge, and each slice sees it two
   registers later, so a slice sees ``bist_run`` only after ``bist_hold``
   has risen.
2. ``bist_hold`` falls only with the core reset, which also resets every
   slice and clears ``bist_seen``. Until then ``traffic_rst_n`` holds the
   ports, lanes, crossbars and the drop and dequeue paths in reset.
3. Every slice output goes into that logic, apart from ``bist_done`` and
   ``bist_fail``, which the mutated flag does not drive, ``scan_out``,
   which is tied to 0, and ``vtime``, whose copy feeds only the tag lanes,
   which are in reset too.

In the mbist run slice 2 of the mutant ran unhalted under the hold for 388
cycles with its ready high (the design's for 2 and 3 cycles, before the run
bit reached it), and the mbist,
trst_crossing and resets runs gave the same transfers in the same cycles
and the same ``MBIST_STAT``.

Checks that failed or were not run
----------------------------------

The lock check failed on both levels. The committed limits files lack the
outline area goal that the locked copy holds, and no file under signoff/
was changed here. Bench, coverage and mutants passed on both levels.
``make order-check`` and ``make latency-check`` passed, and ``make
review-check`` failed only on S12, as listed. A fill of the spill buffer to
eight entries was not made, for the reason above. The clock gates' test
enable was not checked on a netlist, and the proofs cover modules only, not
the block with its SRAMs.
