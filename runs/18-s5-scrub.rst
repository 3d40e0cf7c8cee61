Run 18: flow words left unscrubbed behind a busy bank (design review S5)
========================================================================

Commands: ``signoff run signoff/iller_pifo.toml --only design,bench`` (own
output folders) on the RTL before the fix (commit 0283677), after the first
fix (commit 9b811bc) and after the fixes of its review (commit 3ca87e3), with
the reference model of each step; scratch simulations of the rotating and
fixed lane patterns across eight forced visits; synthesis and equivalence of
the top at each step. The layout of the final RTL is in the release record.

Cause
-----

A flow's last tag was 32 bits and counted as ahead of V when less than 2^19
ahead of it, modulo 2^32. V moves at most 245,759 (15 * 2^14 - 1) per
dequeue, because every rank is tagged at most the clamp limit ahead of an
older copy of V, so a tag that no operation touches aliases as ahead after
17,476 cycles (21.8 us) at the fastest. The scrub that raises such tags to V
took a bank only in a cycle in which no lane wanted it, and its one pointer
waited on a busy bank. A single lane sending one bank's flows in every cycle,
which one heavy flow does, therefore stopped every scrub of every bank, and
traffic like that lasts far longer than 22 us. This is a functional fault:
an idle flow's next packet is tagged up to ``15 * 2^G`` late.

The directed case ``busy_bank_idle_flow`` (in bench run ``idle_flow``)
holds bank 0 busy for 157,733 cycles while V of slice 0 moves by
4,294,687,252, with flow 24 idle in that bank. On the RTL before the fix::

    ERROR cycle 158464: handle 26636 of flow 24 on slice 0: rank 0x23a72, finish tag allows 0x001000e7ad7 to 0x001000e7ad7 (V 0x001000e7a73, G 14)

Fix
---

Tags and each slice's V in the top are now 42 bits: the top counts the
wraps of each slice's V in a 10-bit era, the flow word keeps the tag's high
bits in [55:46], and the ahead test only adds a 10-bit equality. An unvisited
word is then safe for 17,895,767 cycles. Free scrub visits move on when their
bank is busy, and a forced visit every 8,192 cycles, from a second pointer,
reaches every word within 8,388,624 cycles, 559,259 below half the safe time.
The plan, section Tags and scrubbing, gives the derivation.

A review of the fix, worked from the documents and the RTL in simulation,
found four faults (design review S14 to S17). The worst: a forced visit that
took a bank from a lane in the rotating pattern threw the lanes into a
lasting clash on one slice, 4,846 transfers lost per lane in 29,700 cycles.
A forced visit now waits up to 8 cycles for a cycle in which no lane wants
its bank. A flow moved to another slice now starts at the new slice's V,
since its old tag cannot be compared with another slice's era.

============================= ============== ============== ==============
Figure                        Before         First fix      After review
============================= ============== ============== ==============
Top registers (synthesis)     5,740          6,017          6,017
Top cells (synthesis)         23,741         25,893         25,981
Synthesis timing estimate     met            +1 ps          +5 ps
Equivalence with the RTL      proved         proved         proved
``busy_bank_idle_flow``       fails          passes         passes
Rotating lanes, 8 visits      \-             up to 23,301   0
                                             transfers lost
Fixed lanes, per forced visit \-             1 transfer     1 transfer
                                                            (busy bank)
============================= ============== ============== ==============

The bench's workload run now also measures 16,384 cycles of fixed lanes and
16,384 of rotating lanes across forced visits 0 to 3, on top of its
2,000-cycle stretches. With the final RTL::

    bench_throughput_fixed_forced_gpps=3.1999 bench_forced_fixed_lost_transfers=2
    bench_throughput_rotating_forced_gpps=3.2 bench_forced_rotating_lost_transfers=0

With fixed lanes each forced visit of a flow in a lane's busy bank costs that
lane one transfer, 3.1999 G packets/s at worst (design review S17). The
2,000-cycle figures stay at 3.2 G packets/s for both patterns. The checks of
the long stretches failed on scratch copies of the RTL whose forced visit
never waits (2.87 G packets/s rotating) and whose period is halved.

Not covered: a forced visit at the 17th cycle after it falls due, the worst
case of the derivation, was never reached in simulation (13 at most in a
stress run of 18,300 drops); an assertion in the rewind lane's request logic
bounds it at 17 and fired on a tighter bound.
