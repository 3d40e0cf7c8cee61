Run 24: the sign-off bench on both routed netlists together
===========================================================

Command: ``make netlist-bench`` and ``make netlist-bench-case`` in the
project's checkout, with ``SLICE_CHECK_NETLIST`` and ``TOP_CHECK_NETLIST``
set to the final netlists of run 23 (release 1.1, whose netlists are run 20's
byte for byte). The check was written after run 23.

Sign-off's gate-level check runs each level's netlist with the other level
as RTL: the slice's netlist in all four slices under the top's RTL, and the
top's netlist with each slice as its RTL. No run had simulated the two
routed netlists together, so BIST on the final block rested on the two
halves. The new check runs every entry of the bench's run list (twelve) on
the top's routed netlist with the slice's routed netlist in all four slices,
with the kit's cell models, from an all-x start and without timing.

All twelve runs pass, in about two minutes on eight cores::

    PASS +test=workload
    PASS +test=random +seed=1
    PASS +test=random_drops +seed=2
    PASS +test=review
    PASS +test=mbist
    NETLIST BENCH PASS (12 runs)

The BIST run reads ``MBIST_STAT 0x155 after 1 polls`` and checks 1,634
dequeues without an error.

The bad input (tests/cases/netlist_inverted_rank_bit) turns the slice's port
buffer of ``deq_entry[45]``, rank bit 5, into an inverter. Every run fails on
it, the first with::

    ERROR cycle 673: handle 0 of flow 440 on slice 0: rank 0x00a8c, finish tag allows 0x00000000aac to 0x00000000aac (V 0x00000000000, G 10)
    NETLIST BENCH FAIL (12 of 12 runs)

``make own-checks`` now runs this check too, so the next whole sign-off
includes it. Not run: the combined netlists with timing, and from random
start states (sign-off's own gate-level runs use three random starts and
all ones for each level).
