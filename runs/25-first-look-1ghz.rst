Run 25: first look at 1.0 ns, synthesis and placement of the release RTL
========================================================================

Commands: ``make synth``, ``make pifo_slice-place`` and ``make
iller_pifo-place`` on commit fd8dc9d, whose RTL is the release RTL, in a
scratch checkout with four edits that the 1 GHz grade's files now make
(commit d2c2bd3 and later). The clock period was 1000 ps in the functional
and BIST constraints of both levels, and every ``set_max_delay`` of the top
was 1000 ps. The slice's spine budgets were 710 ps, so that the slice keeps
the same 252 ps inside as at 800 MHz. The slice outline was forced to the
800 MHz one, and the top was built on the placed slice's views. Timing is at
the slow corner with ideal clocks, 5% derates and wires estimated from
placement. Placement repairs slew and load but not setup.

Both outlines came out as at 800 MHz (90.72 x 136.08 um and 267.57 x
276.48 um). The slice missed by 26.5 ps and the top met by 4.8 ps.

=============================== ========== ========== ========== ==========
Figure                          Slice      Slice      Top        Top
                                1.25 ns    1.0 ns     1.25 ns    1.0 ns
=============================== ========== ========== ========== ==========
Synthesized cells               19,318     19,830     25,981     26,823
Synthesized SLVT share          8.0%       15.9%      3.6%       8.7%
Placed cells                    20,949     21,564     30,075     31,142
Placed SLVT share               2.0%       12.5%      9.9%       19.2%
Slice utilization               54.0%      54.4%      \-         \-
Setup WNS at placement, ps      +30.2      -26.5      +72.5      +4.8
Setup TNS, ps                   0          -58.5      0          0
Hold WNS at placement, ps       +4.8       +4.2       +12.4      +13.1
=============================== ========== ========== ========== ==========

The endpoints within 100 ps were grouped by the unit that they end in.

========================= ======= ===== ============================================
Unit                      WNS ps  Depth What limits it
========================= ======= ===== ============================================
Slice bucket controller   -26.5   21    ``base_next <= base + step_span``, a ripple
                                        chain of 18 LVT full adders (858 ps of cells,
                                        2 ps of wire)
Slice spine outputs       +27.3   3     ``cfg_width`` from a register that also
                                        drives 16 loads inside
Slice SRAM inputs         +35.1   21    ``count`` to ``ce_in``, then 50 ps of setup
Slice dequeue output      +38.4   26    ``vtime`` compare and 12-bit incrementer
Slice window              +65.2   21    shift and compare network, 283 ends within
                                        100 ps
Top scan outputs (func)   +4.8    3     slice view and the wire to the west pins
Top bank read address     +14.7   23    admission to arbitration to address; the
                                        last net takes 128 ps
Top rewind lane           +15.9   23    fan-out of ``s3_select``, 101 ps before the
                                        first logic cell
Top tag lanes             +25.5   27    second multiply stage and forwarding from
                                        another lane's ``s4_last``
Top drop merge            +60.4   21    the only unit limited by wire (104 ps)
========================= ======= ===== ============================================

The top's port paths used 274 of the 402 ps on the enqueue inputs, 265 of
the 337 ps on ``deq_ready`` and 196 of the 337 ps on the dequeue outputs, of
which about half is the launching scan flop's clock-to-output. Across the
slice boundary the top's side had 355 ps (out of the slices) and 439 ps (into
them) to spare, and inside the slice the view's clock to ``deq_valid`` was
175 ps and its setup at ``cfg_value`` 57 ps, both within the 252 ps.

Swapping the cells on the worst paths to SLVT in a scratch session (nothing
saved) took the slice to +6.2 ps with 24 cells and to +27 ps with the 500
worst paths (19.9% SLVT), and the top's functional paths to +35 ps
(23.6%). A second pass gained under 1 ps, so SLVT alone leaves little for
the tree's skew and the repair margins.

Diagnosis: the one failing path is a carry chain that synthesis had
estimated to meet the clock by 1 ps. Its estimate leaves out the placed
wires and the tree's skew, and it stops improving a path once the estimate
meets. The fix that followed (run 26) is a synthesis setting of the grade,
not an RTL change: synthesis aims at 88 ps of setup uncertainty, 50 ps past
the specification's 38, at high effort. The RTL changes that the paths
suggest (spreading ``base_next`` over two phases, a carry-save product sum in
the tag lanes, copies of ``s3_select``, admission without ``pop``) were kept
in reserve for a level that the implementation cannot close.

Not run: the clock tree, routing, the BIST and shift modes, equivalence and
any sign-off check. The top was timed on placed slice views with ideal
clocks.
