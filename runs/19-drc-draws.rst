Run 19: two more draws of the DRC windows at both levels
========================================================

Commands: ``signoff run signoff/LEVEL.toml --only drc --seed 1`` and
``--seed 2`` for each level, each with its own output folder, on the final
layouts of commit c70a9e5 (the release RTL and flow), and the project's
check of the top's markers (``checks/nested_abstracts.py``, as ``make
drc-nested`` runs it) on each top draw.

The deck of the kit runs on a sample of 10 um windows: 36 of the slice's 140
and 152 of the top's 756. The default draw of the whole sign-off (the release
record) and these two draws see different windows.

========== ==== ======= ============== ============= ==========================
Level      Seed Windows Markers judged Stock markers Project's check
                                       (not judged)
========== ==== ======= ============== ============= ==========================
pifo_slice 1    36      0              22,324        \-
pifo_slice 2    36      0              25,173        \-
iller_pifo 1    152     610 M4.W.3     108,893       every marker on an SRAM
                                                     pin in a slice
iller_pifo 2    152     998 M4.W.3     109,675       every marker on an SRAM
                                                     pin in a slice
========== ==== ======= ============== ============= ==========================

Lines from the reports::

    drc open rule/M4.W.3 610 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (15.00, 123.58) in iller_pifo, ...
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice
    drc open rule/M4.W.3 998 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (10.46, 103.61) in iller_pifo, ...
    NESTED ABSTRACTS PASS: every marker of M4.W.3 lies on a pin of fakeram_256x64 inside pifo_slice

No draw found a rule that stock blocks do not break other than M4.W.3, and
every M4.W.3 marker lies on the M4 supply pins of the SRAMs inside the
slices, which sign-off draws only at the level that places them. These stand
under the existing row ``iller_pifo:drc`` of signoff/pending. The slice,
which draws those pins, is clean in both draws. The counts differ between
draws because each draw covers a different share of the slices' SRAM pins.
