Run 22: the cell count against synthesis settings
=================================================

Command: ``make synth-spread`` on commit feea687, whose RTL is the release
RTL, and again after tools/synth_spread.tcl was changed to run
tools/synth.tcl itself with only the commands that carry a setting wrapped,
which gave the same counts. Each level is synthesized with one setting
changed, and the block is counted as four slices and the top. The counts are
synthesized standard cells, without the flow's buffers, tree and repair.

The cell check had held the placed count at 122,000 or more, and failed the
release layouts by 309 cells (0.3%). The specification gives "about
122,000", an estimate, and this run measures how far the count moves when
only synthesis settings change.

================= ========== ========== =========== ========
Setting           Slice      Top        Block       Move
================= ========== ========== =========== ========
Release           19,314     25,969     103,225     \-
Seed 1            19,465     25,991     103,851     +0.61%
Seed 2            19,445     26,107     103,887     +0.64%
Seed 3            19,522     25,963     104,051     +0.80%
Low effort        19,946     26,101     105,885     +2.58%
High effort       18,627     25,451     99,959      -3.16%
Area goal         19,314     25,923     103,179     -0.04%
LVT cells only    19,604     26,332     104,748     +1.48%
Registers merged  20,100     25,695     106,095     +2.78%
================= ========== ========== =========== ========

The release setting gives the release netlists of run 23 byte for byte
(19,314 and 25,969 cells). A different draw of the mapper alone moves the block by up to 0.8%,
the effort by -3.2% to +2.6%. Letting synthesis merge equal registers makes
the slice larger here, not smaller.

The check (``make targets-check``) now holds the placed count in a band of
3.2% either side of 122,000, from 118,096 to 125,904, and requires four
slices at the top. On the release layouts it passes::

    PASS slices      4 placed at the top (plan 4)
    PASS all levels  121691 cells (4 x 22437 + 31943), -0.3 % from 122000, band 118096 to 125904
    CELL TARGETS PASS

It fails on two bad inputs of tests/cases: ``make targets-band-case`` (four
slices and four top cells, 89,752 in all) and ``make targets-copies-case``
(the release top's DEF without its last slice, 99,254 cells and three
slices)::

    FAIL all levels  89752 cells (4 x 22437 + 4), -26.4 % from 122000, band 118096 to 125904
    FAIL slices      3 placed at the top (plan 4)
    FAIL all levels  99254 cells (3 x 22437 + 31943), -18.6 % from 122000, band 118096 to 125904

Not run: placement of the other settings' netlists. The band rests on
synthesized counts, and the placed count adds about 18% to each (121,691
placed against 103,225 synthesized in the release).
