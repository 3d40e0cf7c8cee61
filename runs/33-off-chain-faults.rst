Run 33: stuck-at faults on the flops off the scan chains
========================================================

Command: ``make off-chain-faults CHECK_CPUS=9-14`` and ``make
off-chain-faults GRADE=1ghz CHECK_CPUS=9-14`` with the code of commit c509a75, with
``CHECKS_OUT`` and ``CELL_COPIES`` set to a folder outside the build tree, one
simulator thread a run and six runs side by side. Both read the routed
netlists of their grade under ``build/`` (SHA-256 beginning 720906f4 for
``iller_pifo``, c21a3dc2 for ``pifo_slice``, b7440bc4 for
``iller_pifo_1ghz`` and 82bbc84d for ``pifo_slice_1ghz``), the top's netlist
with the slice's in all four slices, without timing and from an all-x start,
at 1.25 and 1.0 ns.

Every flop of the slice is on a chain, but 68 flops of the top are not: the
two flops of the reset synchronizer and the TAP's 66 flops on ``tck``
(Iller-PIFO integration notes, section Scan). Scan never loads or unloads
them, so only functional runs can test them. The new check lists them by
query, as the flops and latches of the top's netlist that its chain file
does not name, and it fails if a flop of the slice is missing from the
slice's chain file. Each of the 68 gets a stuck-at-0 and a stuck-at-1 on its
output, 136 faults a grade. ``checks/off_chain_faults.py`` writes a module
that is bound into the netlist's ``iller_pifo`` and forces the flop's ``QN``
pin, through its escaped instance name, to the value that +fault=N asks for,
from time zero to the end of the run. At 1 ns the module reads the pin and
the net that it drives back, and a run whose fault did not hold fails the
check. Synthesis keeps every register under its name and polarity (Project
tools, section Synthesis), so ``QN`` at 0 is the register bit stuck at 1.
One compiled model serves all 411 runs of a grade, since only the plusarg
changes (one model in the check's folder after each grade).

Each fault runs the bench's ``resets``, ``trst_crossing`` and ``mbist`` runs
as listed in the bench's run list. A fault counts as detected where a run
ends in BENCH FAIL or exits non-zero. The three runs without a fault come
first and must pass, and ``u_tap.mbist_run`` stuck at 1 serves as the
control, which must be detected. Both grades pass, with the same verdict for
every fault::

    no fault: resets PASS, trst_crossing PASS, mbist PASS
    u_tap.mbist_run stuck-at-1 (QN at 0): resets trst_crossing mbist
    u_tap.data_shift[9] stuck-at-0 (QN at 1): UNDETECTED
    OFF-CHAIN FAULTS PASS: 136 faults on 68 flops off the chains, 90 detected, 46 undetected; runs without a fault pass; control u_tap.mbist_run stuck-at-1 (QN at 0) detected

The 800 MHz grade took 548 s of wall time and the 1 GHz grade 681 s. At
1.25 ns a run without a fault takes 4.1 s (``mbist``), 4.3 s (``resets``)
and 10.9 s (``trst_crossing``) on one core from the kept model, and building
the model adds about 3 s once.

============================== ===== ====== ========= ========= ============
Register                       Flops Faults Detected  Detected  Undetected
                                            800 MHz   1 GHz     (each grade)
============================== ===== ====== ========= ========= ============
``u_reset_sync.stage1_n``      1     2      1         1         1
``u_reset_sync.stage2_n``      1     2      2         2         0
``u_tap.state``                4     8      8         8         0
``u_tap.instruction``          4     8      6         6         2
``u_tap.instruction_shift``    4     8      8         8         0
``u_tap.data_shift``           32    64     41        41        23
``u_tap.mbist_run``            1     2      2         2         0
``u_tap.tdo``                  1     2      2         2         0
``u_tap.u_status_sync.stage1`` 10    20     10        10        10
``u_tap.u_status_sync.stage2`` 10    20     10        10        10
All                            68    136    90        90        46
============================== ===== ====== ========= ========= ============

``mbist`` detects all 90, ``resets`` 56 and ``trst_crossing`` 29. 28 faults
are detected by ``mbist`` alone, among them every detected fault of the
status synchronizer and the stuck-at-0 faults of ``data_shift`` bits 1 to 8.
Either reset synchronizer flop stuck at 0, or ``mbist_run`` stuck at 1,
keeps the ports shut (``ERROR cycle 211: enq_ready still 0000 171 cycles
after rst_n rose``), and ``stage2_n`` stuck at 1 leaves the core unreset
(``ERROR cycle 2: in reset: enq_ready xxxx``). A stuck-at-0 in
``data_shift[8]`` loses the done bit of slice 3 (``MBIST_STAT 0x055``), and
a fail bit stuck at 1 reads as a failure (``MBIST_STAT 0x157``).

Undetected faults
-----------------

The 46 undetected faults are the same at both grades. Each row gives the
register bits and the value that they are stuck at, and the reason follows
from the RTL and from what the bench drives and reads.

================================= ====== ========================================================
Fault                             Count  Why no run sees it
================================= ====== ========================================================
``u_reset_sync.stage1_n`` at 1    1      ``stage2_n`` is still cleared by ``rst_n`` and now takes
                                         1 at the first ``clk`` edge after the release instead of
                                         the second, so the core leaves reset one cycle early. A
                                         probe run outside the check, at 1.25 ns, saw the first
                                         ``enq0_ready`` 130 ``clk`` edges after ``rst_n`` rose,
                                         against 131 without the fault, and the bench accepts
                                         130 to 170 cycles. The lost metastability stage does
                                         not show in a simulation without timing.
``u_tap.data_shift[9]`` to        23     The bench shifts only zeros into ``tdi`` while it reads
``[31]`` at 0                            IDCODE and MBIST_STAT, IDCODE captures 0 into bits 1 to
                                         31, and bit 9 of MBIST_STAT is the fail bit of slice 3,
                                         which is 0. A 1 never reaches these bits. Bits 1 to 8 are
                                         detected because done bits are captured in them or pass
                                         through them on the way to ``tdo``.
``u_tap.instruction[2]`` and      2      The bench loads ``0001``, ``0010``, ``0011`` and
``[3]`` at 0                             ``1111`` only. Bits 2 and 3 are 0 in the first three,
                                         and ``1111`` with either bit at 0 still selects BYPASS,
                                         as every code other than the three does (Iller-PIFO
                                         interface, section Test access port).
Done bits of                      10     The bench reads MBIST_STAT only once every done bit must
``u_status_sync.stage1`` and             be high, never before the run bit rises or after it
``stage2`` (0, 2, 4, 6, 8) at 1          falls, so a done bit held at 1 reads as expected.
Fail bits of                      10     The SRAM models never fail March C-, so every fail bit
``u_status_sync.stage1`` and             is 0 in a good run and a fail bit that cannot rise reads
``stage2`` (1, 3, 5, 7, 9) at 0          the same.
================================= ====== ========================================================

A bench could reach the first four groups without a change to the design: a
1 shifted through all 32 bits of IDCODE and read back at ``tdo``, a load of an
unused code such as ``1001`` or ``0101`` that must act as BYPASS, and
MBIST_STAT read as ``0x000`` before the run and after the run bit falls. A
check of the exact release of the core after ``rst_n`` would catch
``stage1_n``. The fail bits need an SRAM model that can be made to fail.
The bench is locked, so none of these was tried here.

Bad inputs
----------

The check was seen to fail on a copy of the 800 MHz top netlist outside the
checkout in which the tie cell on ``u_tap.mbist_run``'s asynchronous set,
which also feeds the asynchronous reset of ``u_tap.instruction[0]``, drives 0,
so the run bit is always 1. The three runs without a fault fail and the
check stops before the first fault, in 15 s::

    no fault: resets FAIL, trst_crossing FAIL, mbist FAIL
    ERROR resets without a fault: exit 1, verdict FAIL

With ``OFF_CHAIN_TESTS=resets`` and a false control fault,
``OFF_CHAIN_CONTROL=u_tap.data_shift[31]/0``, it fails on the control::

    ERROR control fault u_tap.data_shift[31] stuck-at-0 (QN at 1) undetected
    OFF-CHAIN FAULTS FAIL: 1 error; 136 faults on 68 flops off the chains, 56 detected, 80 undetected

The first try of that case, with the code of commit 82a5912, found an error in the
target itself. With a single bench run the list of further runs without a fault is
empty, xargs still started the run command once without arguments, and the
target stopped on it. Commit 3599704 mended that, and the case above ran with the code of
c509a75.

Not seen and not run
--------------------

The check's test for a fault that does not hold never fired. A copy of the
top netlist with a second driver (``1``) on the net of
``u_tap.data_shift[31]``'s ``QN`` still let the force hold the net at 0, so
the forced pin wins against another driver, as a real defect may not. Not
run: faults on the flops' inputs, clocks and asynchronous pins, on the TAP's
logic between the flops, and transition faults. The other nine runs of the
bench's run list were not run with faults, nor runs at other seeds, from
random start states or with timing.
