Run 31: scan capture of both routed netlists
============================================

Commands: ``make scan-capture`` and ``make sram-read-logic`` at both grades,
and ``make scan-capture-case`` at 800 MHz, on the code of commits fd1c770,
c2fb119 and da2410c, with the routed netlists and chain files of release
1.3 (byte for byte those of run 30). The case of ``test_mode`` held low came
after the release, and ``make scan-capture-case`` ran all four cases again
at both grades with the code of commit 7f42bf5. The simulator ran without timing, four
threads a run. Release 1.4's run (run 34) repeats the check on its own
netlists.

Release 1.3 shifted every chain but never captured, so nothing showed that a
scan flop takes the value that the logic in front of it computes once
``test_mode`` is high. The new check loads 128 random patterns into all 22
chains, applies random data inputs for one capture edge with ``scan_en``
low, unloads, and compares every unloaded bit and the 290 outputs of the
capture cycle with the RTL clocked once from the same register values. Each
of the 21,941 chain flops mapped by name to exactly one register bit of the
elaborated RTL. Only the reset synchronizer's two flops and the TAP's 66
flops are on no chain, and the RTL has no other register bit.

The first run had no mask list and failed on x alone. Not one known value
differed. The x came from three places: the tag lanes' stage-2 registers
(last tag, virtual time, slice, digit products and span of the flow bank's
read word), the slices' insert register behind the refill multiplexer, and
the BIST fail flags, all of them capturing SRAM read data, which both
simulations make unknown at the capture. One flop more, the run bit's first
synchronizer stage, was x in pattern 0 only. The RTL's TAP clears on an edge
of ``trst_n``, and the bench had started with ``trst_n`` already low, so the
RTL's TAP was never cleared before the first capture. The capture bench now
raises ``trst_n`` and drops it, and the flop is known. The masks list the three
groups, and the trace of the netlists from the SRAMs' read-data pins
(``make sram-read-logic``) reaches exactly the same 62 flops a slice and 687
at the top.

Results
-------

::

    SCAN CAPTURE seed 1, 128 patterns, expected values from the RTL
    slice level: 15992 scan flops, 15744 never masked (98.4%), 248 masked (sram_read_data 248); 2046153 captured values compared, 823 x from SRAM read data; 0 flops failed
    top level: 5949 scan flops, 5262 never masked (88.5%), 687 masked (sram_read_data 687); 699532 captured values compared, 61940 x from SRAM read data; 0 flops failed
    capture-cycle outputs: 37120 values compared
    SCAN CAPTURE PASS

==================================== ================ ================
Figure                               800 MHz          1 GHz
==================================== ================ ================
Scan flops, slices and top           15,992 and 5,949 15,992 and 5,949
Never masked, slices                 15,744 (98.4%)   15,744 (98.4%)
Never masked, top                    5,262 (88.5%)    5,262 (88.5%)
Masked, SRAM read data               248 and 687      248 and 687
Captured values compared, slices     2,046,153        2,045,846
Captured values compared, top        699,532          698,578
x from SRAM read data, slices        823              1,130
x from SRAM read data, top           61,940           62,894
Capture-cycle outputs compared       37,120           37,120
Mismatches                           0                0
==================================== ================ ================

A masked flop is compared in every pattern where the RTL gives it a known
value, so 99.96% of the slices' captured values and 91.9% of the top's were
compared at 800 MHz. The two grades differ in chain order, so the same seed
loads different register values.

``make sram-read-logic`` at 800 MHz (1 GHz in parentheses)::

    pifo_slice: 256 read-data nets, 422 (397) cells between them and 62 flop pins; 235 (208) also reach a BIST flop, 187 (189) reach only functional flops
    iller_pifo: 512 read-data nets, 3424 (3430) cells between them and 687 flop pins; 480 (416) also reach a BIST flop, 2944 (3014) reach only functional flops

Bad inputs
----------

Each case edits a copy of the routed slice netlist or of the mask list, and
the check must fail with the line of the case's .expected file. The awk
scripts find their instance or pin by name. ``tie_gate_enable.awk``
replaces the ``SE`` connection of ``u_bucket_ctrl.u_config_gate.u_icg``
with ``1'b0``. ``test_mode_stuck_low.awk`` replaces the one pin connection
of the slice's ``test_mode`` input, at the OR with ``scan_en`` that gives
every clock gate its test enable, with ``1'b0``. ``invert_flop_input.awk``
moves the D pin of ``u_bucket_ctrl.base[3]`` onto the output of a new
inverter whose input is the old D net::

    LOAD FAIL u_slice0 chain 3: first wrong flop at position 83 (u_slice0.u_bucket_ctrl.span[4]$_DFFE_PP_), 116763 wrong values after the loads
    MISMATCH u_slice0.u_drop_out.gen_queued[6].notice_q[31]$_DFF_P_: 58 of 128 patterns, first pattern 3 (unloaded 0, expected 1)
    MISMATCH u_slice0.u_bucket_ctrl.base[3]$_DFFE_PP_: 128 of 128 patterns, first pattern 0 (unloaded 0, expected 1)
    MASK FAIL u_slice0.u_bucket_ctrl.base[5]$_DFFE_PP_: cause sram_read_data not shown, the RTL never captured x from the SRAMs' read data in 128 patterns (mask line 20)

At 1 GHz the same cases fail the same way: chain 3 stops at position 57
(``span[1]``), 5,108 flops miss their capture with ``test_mode`` held low,
``base[3]`` fails in all 128 patterns, and the false mask fails.

The tied clock gate holds its 30 flops (span, watermark, width) whenever its
functional enable is low, so chain 3 of each slice stops shifting at the
first of them, and every flop after it loads the wrong value. With
``test_mode`` held low the gates still open for shift, since ``scan_en`` is
high, so every load is right, but at the capture each gate follows its
functional enable, and 5,108 flops of the four slices miss a capture. This
is the fault of the slice's mutant 7 (``test_mode`` stuck at 0 in the test
enable), which the functional testbench cannot see and sign-off's mutant
check lists as a survivor. The inverter leaves shift alone and fails only
the capture of its flop.

Not run
-------

No test patterns for a tester were generated, and the fault coverage of the
random patterns was not measured. The capture ran without timing, so it
shows the logic and the test-mode controls only, and no capture mode is
timed apart from the functional and shift modes. The check is not in CI: a slice of its own would need a second
bench with the slice's ports, and the top's run takes about three minutes
beside CI's 18.
