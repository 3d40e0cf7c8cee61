Run 40: the tops' DRC tried again
=================================

The DRC of the four tops is open in signoff/pending as a fault of the
sign-off command (rows marked ``tool:``), and such a row is tried again
whenever the command may have changed. We ran the DRC group alone on
release 1.6's layouts, run 38's build of commit 2236c36, from a checkout of
commit 7b2ae99, which changes no RTL, design constraint or layout script.
The sign-off command was version 1.6d, the version of runs 38 and 39.

Commands, two side by side on seven threads each::

    signoff run signoff/iller_pifo.toml --only drc -j 7 --out OUT
    signoff run signoff/iller_pifo_1ghz.toml --only drc -j 7 --out OUT
    signoff run signoff/iller_pifo_sram_bypass.toml --only drc -j 7 --out OUT
    signoff run signoff/iller_pifo_1ghz_sram_bypass.toml --only drc -j 7 --out OUT

Each run drew the same 152 of the die's 756 windows as runs 38 and 39, and
each found the same markers, for example at 800 MHz::

    OPEN  drc          3 of 4 items passed, 1268 s
        fail rule/M4.W.3: 464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1.51, 131.64) in iller_pifo, (1.73, 131.64) in iller_pifo, (5.83, 131.64) in iller_pifo and 461 more; stock blocks have none [open: tool: ...]
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
        note: the deck ran on 152 of the die's 756 windows; --seed draws others

============================ ========== ======= =========
Level                        M4.W.3     Time    Verdict
============================ ========== ======= =========
iller_pifo                   464        1,268 s PARTIAL
iller_pifo_1ghz              464        1,253 s PARTIAL
iller_pifo_sram_bypass       464        1,193 s PARTIAL
iller_pifo_1ghz_sram_bypass  464        1,185 s PARTIAL
============================ ========== ======= =========

A run with ``--only`` ends SIGNOFF PARTIAL, and the DRC row is OPEN because
its markers are on the pending list. The four 'tool:' rows stay, with run
40 added to their list of runs, and ``make drc-nested`` still stands in for
them. Not run here: any other check, another draw of the windows
(``--seed``), and ``make drc-nested`` itself, which run 38 passed on the
same layouts.
