Run 36: release 1.5, sign-off of the SRAM test bypass ECO at both grades
========================================================================

The ECO'd layouts of run 35's last setting, with the select's source
buffer, made by ``make sram-bypass`` in the project's build folder on
run 34's release 1.4 databases (commit 5f08615 for the slices, fece249 for
the tops, whose copies beside the loads became LVT after the review). Then
``signoff run ... --record`` on the four ECO configurations (slices on four
threads each from commit 59f8724, tops on seven from fece249), ``make
own-checks-sram-bypass``, ``bist-test-mode``,
``scan-capture-sram-bypass-case``, ``sram-read-logic-sram-bypass``,
``sram-bypass-paths``, ``drc-nested-sram-bypass`` and
``handoff-sram-bypass-grade`` at both grades, and the ``--release`` runs of
the four ECO configurations, each with its own ``--out``. Sign-off was
version 1.6d.

Verdicts
--------

::

    SIGNOFF PASS pifo_slice_sram_bypass: 29 passed
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 29 passed
    SIGNOFF OPEN iller_pifo_sram_bypass (not signed off): 29 passed; open: drc
    SIGNOFF OPEN iller_pifo_1ghz_sram_bypass (not signed off): 29 passed; open: drc
    OWN CHECKS PASS                                            (both grades)
    BIST TEST MODE PASS: with test_mode high the patched RTL fails its BIST   (both grades)
    SCAN CAPTURE CASE PASS: the check failed on the bypass select tied low and on the removed fold   (both grades)
    SRAM PATH TABLE PASS: every read and SRAM-input path keeps a positive slack at both corners   (both grades)
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice   (both grades)
    HANDOFF CHECK PASS: 27 views read back                     (both grades)
    FOOTPRINT CHECK PASS                                       (both grades, against release 1.4)

The ``--release`` runs, each with its own ``--out``::

    SIGNOFF PASS pifo_slice_sram_bypass: 30 passed
    SIGNOFF PASS pifo_slice_1ghz_sram_bypass: 30 passed
    SIGNOFF FAIL iller_pifo_sram_bypass (not signed off): 30 passed; failed: drc
    SIGNOFF FAIL iller_pifo_1ghz_sram_bypass (not signed off): 30 passed; failed: drc

A release run allows nothing open, so each ECO'd top fails on its DRC row
alone, as release 1.4's did. Their record checks compared the figures with
runs/signoff.csv and passed.

The tops' DRC gave the same 464 M4.W.3 markers as release 1.4, all on the
slices' SRAM pins::

    fail rule/M4.W.3: 464 of 'M4 vertical width may not be an even integer multiple of its
      minimum width' at (1.51, 131.64) in iller_pifo, ... stock blocks have none [open: tool: ...]

``[frozen]`` passed at every level (ports, pins, pin order, outline, clock
tree and placement), and the goals on the ECO's size with it:

================== ====== ======= ======= ======= =========
Level              Added  Moved   Removed Resized Rerouted
================== ====== ======= ======= ======= =========
pifo_slice         333    0       0       0       1,136
pifo_slice_1ghz    333    0       0       0       1,189
iller_pifo         1,030  0       0       0       2,567
iller_pifo_1ghz    1,142  0       0       9       2,779
================== ====== ======= ======= ======= =========

The 1 GHz top's nine resized cells are released cells of its multiplier
paths swapped to SLVT (seven capture flops and two inverters). Seven of
its new copies were swapped as well, which count as added.

Equivalence passed at every level with ``test_mode`` free, against the
patched RTL resynthesized. The mutants drawn from the patched copy are the
same as release 1.4's and the same survive (slice 27 of 30 and 19 of 20,
top 27 of 30 and 18 of 20). None was drawn inside the bypass, whose
function the capture check and its bad inputs test instead.

Timing and power
----------------

================================ ============ ============ ============ ============
Sign-off figure                  800 MHz, 1.4 800 MHz, 1.5 1 GHz, 1.4   1 GHz, 1.5
================================ ============ ============ ============ ============
Slice setup, SS                  +64.6 ps     +64.8 ps     +60.6 ps     +60.7 ps
Slice hold, FF                   +11.4 ps     +11.4 ps     +9.6 ps      +9.6 ps
Top setup, SS                    +65.9 ps     +62.9 ps     +11.2 ps     +1.2 ps
Top hold, FF                     +7.3 ps      +7.4 ps      +9.0 ps      +9.1 ps
Flat timing, setup and hold      +50.0, +7.5  +50.1, +7.6  +20.0, +7.5  +4.6, +5.6
Slice power                      17.24 mW     17.32 mW     21.77 mW     21.87 mW
Top power                        103.6 mW     104.2 mW     131.0 mW     131.9 mW
Slice IR drop, VDD and VSS       0.196, 0.184 0.196, 0.179 0.241, 0.225 0.242, 0.226
Top IR drop, VDD and VSS         1.231, 1.126 1.237, 1.130 1.538, 1.413 1.547, 1.418
================================ ============ ============ ============ ============

IR drop is in percent of the supply, at the limits of 0.5% in a slice and
1.9% at the top. The 1 GHz top's worst path is a bank read into a lane's
multiplier::

    0.0012 slack  g_bank[0].u_bank.u_regfile -> g_lane[3].u_lane.s2_product_high[17]$_DFF_P_
    0.0053 slack  g_bank[0].u_bank.u_regfile -> g_lane[4].u_lane.s2_product_middle[15]$_DFF_P_

The slack through every SRAM pin, before (run 34's sign-off parasitics on
the released databases) and after (this run's), is in
runs/36-sram-pins-800mhz.tsv and runs/36-sram-pins-1ghz.tsv. By pin, in ps:

::

    level              pins          count setup before setup after hold before hold after
    pifo_slice         input addr_in    32      77.2        71.1        31.3       34.3
    pifo_slice         input wd_in     256     177.6       147.4        20.7       23.4
    pifo_slice         read rd_out     256     518.8       443.3       202.8      229.6
    iller_pifo         input raddr_in   56      98.9        75.7         9.4       14.7
    iller_pifo         input wdata_in  512     325.2       314.9        12.5       12.8
    iller_pifo         read rdata_out  512     111.3        63.7       203.0      227.0
    pifo_slice_1ghz    input addr_in    32      69.1        59.3        33.3       36.6
    pifo_slice_1ghz    input wd_in     256      98.5        75.7        30.9       34.3
    pifo_slice_1ghz    read rd_out     256     264.2       195.7       200.9      226.2
    iller_pifo_1ghz    input raddr_in   56      83.0        49.0        15.6       19.2
    iller_pifo_1ghz    input wdata_in  512     172.6       164.5         9.2       11.7
    iller_pifo_1ghz    read rdata_out  512      28.6         1.8       202.0      222.1

The other pins (enables, write addresses, masks) lost less and keep more.
Setup fell most on the write-data and address nets that the router rerouted
when they gained the bypass's inputs (design review E1 and E2). Hold rose
everywhere.

Test
----

Scan capture on the ECO'd netlists against the patched RTL, with no mask,
at both grades::

    slice level: 15992 scan flops, 15992 never masked (100.0%), 0 masked (none); 2046976 captured values compared, 0 x from SRAM read data; 0 flops failed
    top level: 5949 scan flops, 5949 never masked (100.0%), 0 masked (none); 761472 captured values compared, 0 x from SRAM read data; 0 flops failed

The bad inputs failed with their lines: the select of ``gen_ram[1]`` tied
low left 244 flops unknown in 7 of 128 patterns (8 at 1 GHz), and the fold
of ``addr_in[3]`` into read bit 5 of ``gen_ram[2]`` removed made
``insert_entry[5]`` wrong in 1 to 7 patterns of each slice. The bench's
twelve runs, BIST included, passed on both ECO'd netlists together, and so
did the four-state reset check and the scan shift of all 22 chains. BIST
with ``test_mode`` forced high while it runs read ``0x3ff`` on the patched
RTL and ``0x155`` on the released RTL.

The count of both sides of the SRAMs, release 1.4 against 1.5, 800 MHz:

================================================ ========================= =========================
Cells                                            Slice                     Top
================================================ ========================= =========================
Behind the read pins, controlled from scan       0 -> 678 of 678           0 -> 4,102 of 4,102
In front of the SRAM pins, observed in capture   2,815 -> 5,039 of 5,040   2,676 -> 4,880 of 5,286
================================================ ========================= =========================

What scan leaves to BIST, and why, is listed in the integration notes,
section SRAM test bypass.

Layout
------

.. image:: ../doc/images/pifo_slice_sram_bypass.png
   :width: 300

The ECO'd 800 MHz slice, drawn by ``make doc-images-sram-bypass``: its
routing layers in grey and the 333 added cells in red, in columns beside
the four SRAMs' pin edges, and the select's source buffer at the
``test_mode`` pin on the east edge.

.. image:: ../doc/images/iller_pifo_sram_bypass.png
   :width: 300

The ECO'd 800 MHz top with its own 1,030 added cells in red: the
multiplexers and XORs in columns at the eight banks' pin edges along the
spine, and the copies of the tight read bits in clusters beside the tag
lanes' loads in the spine's middle. The slices' added cells are inside
their GDS and are not marked here.

Not run
-------

``make -k signoff`` and ``make handoff`` from a clean checkout (run 37
ran them later, with the same results): this run
used the project's build folder with run 34's release 1.4 databases, whose
inputs are unchanged, and did not rebuild them. The ``--release`` runs of
the four release 1.4 configurations were not repeated (run 34 gave them on
the same databases). Shift power and its IR drop, ``make off-chain-faults``
and the bench at more seeds on the ECO'd netlists, and test patterns for a
tester were not run.
