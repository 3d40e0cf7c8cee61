Run 27: the workload run of the bench at 1.0 ns
================================================

Command: the sign-off run of ``pifo_slice_1ghz`` on commit a02eeb2, and then
the bench's ``+test=workload`` on the release RTL in the simulator alone, at
several clock periods (``+period_ns``). The bench and the model are the
locked ones.

The slice's first sign-off at 1 GHz passed timing, the electrical checks,
routing, DRC, LVS, equivalence, crossings and the SDC checks, and failed
every check that needs the workload run to pass::

    FAIL  bench        14 of 15 items passed
            fail run/test=workload: BENCH FAIL, after: ERROR cycle 38192: rotating lanes: lane 0 lost
            3645 transfers over forced visits 2 and 3, at most 0 allowed
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist
    SIGNOFF FAIL pifo_slice_1ghz (not signed off): 22 passed; failed: bench, coverage, mutants,
            gatesim, power, ir, record

The same RTL passes the run at 1.25 ns. Its sustained stretch gives
4.000 G packets/s at 1.0 ns with both lane patterns, and the fixed lanes
over forced visits 0 and 1 lose the one transfer a visit that the
specification allows. The rotating lanes over forced visits 2 and 3 then lose
3,645, 57, 3,653 and 57 transfers.

Cause
-----

A monitor bound into the bank arbiter showed where the losses start: at the
switch from fixed to rotating lanes just before that stretch (bench cycle
21,711), before either forced visit falls due. Lanes 0 and 1 each lost a
transfer at the fixed lanes' visits, as allowed, so each still holds one
fixed-bank descriptor (banks 0 and 1) when lanes 2 and 3 offer their first
rotating ones. The bench picks a rotating descriptor's bank when it first
offers it, from its own cycle count, and in that cycle lane 3's bank was 0::

    cycle 21711 rotating, lanes ask banks 0 1 7 0: lane 3 not granted
    cycle 21712 rotating, lanes ask banks 0 7 0 1: lane 2 not granted

A lane that is not granted keeps its descriptor and with it a bank that the
next lane takes in the following cycle, so the collision repeats every eight
or nine cycles for the rest of the run. No arbiter can avoid it, because a
bank serves one read a cycle and a lane's descriptors stay in order.

Whether the first rotating cycle collides depends on the bench's cycle count
modulo 8 at the switch. The bench releases ``trst_n`` and ``rst_n`` after
fixed times in ns and walks the TAP to reset at the 40 ns ``tck`` before the
workload starts, so the count at the switch moves with the clock period. At
1.0 ns the workload starts 53 cycles later than at 1.25 ns (cycle 1,024
against 971). A sweep of the period with the same RTL shows that the outcome
follows this phase and not the speed:

========= ============================ =====================================
Period    Rotating lanes over visits   Run
========= ============================ =====================================
0.8 ns    3,823 and 6,554 lost         fail
0.9 ns    none lost                    pass
0.95 ns   none lost                    fail at the first rotating stretch
1.0 ns    3,645 to 3,653 lost          fail
1.05 ns   3,640 lost                   fail
1.1 ns    3,823 and 6,554 lost         fail
1.2 ns    3,640 lost                   fail
1.25 ns   none lost                    pass
1.3 ns    3,640 lost                   fail
1.5 ns    none lost                    fail at the first rotating stretch
========= ============================ =====================================

At 0.95 and 1.5 ns the first rotating stretch fails the same way, where its
switch from fixed lanes collides.

What followed
-------------

The bench and the model are locked, and the RTL may change only where a path
needs it, without changing the cycles at the ports, so no change on our side
can move the bench's phase. The 1 GHz grade's bench check and the checks that
run the workload (coverage, mutants, gate-level simulation, power and IR
drop) stand in signoff/pending with this cause. Coverage and mutants run on
the same RTL, at 1.25 ns, in the 800 MHz grade's sign-off. The grade's power
and IR drop are not measured by sign-off, and the README gives an estimate
scaled from the 800 MHz figures instead, marked as such. The monitor that
located the collision was a scratch file and is not kept.
