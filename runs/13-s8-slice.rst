Run 13: whole sign-off with the sorted front part of design review S8
======================================================================

Commands: ``make -k signoff SIGNOFF_FLAGS=--record`` at commit 2fda273, in
the working build. The RTL keeps a front part that was a whole run as
sorted (design review S8), which adds 21 flops (3,998 in the slice) and
widens the slice from 90.396 to 90.72 um at the same utilization rule.

The slice passed its whole sign-off, and its figures went into
runs/signoff.csv (they were committed with commit 7623100). The top's
sign-off did not start, because make stopped it on the check of the bump
feed points: the slice's new width moves the top's bump map, and
signoff/iller_pifo.bumps.toml still held the old points.

========================== ==================== ====================
Figure                     Run 11               Run 13
========================== ==================== ====================
Slice sign-off             PASS                 PASS, 27 checks
Slice setup, SS            +57.1 ps             +64.6 ps
Slice hold, FF             +11.6 ps             +11.4 ps
Slice flops                3,977                3,998
Slice die                  90.396 x 136.080 um  90.72 x 136.08 um
Slice power                16.8 mW              16.8 mW
Flat hold, FF              +11.6 ps             -2.9 ps (2 endpoints)
Top sign-off               OPEN                 not run
========================== ==================== ====================

The make stage rebuilt the top on the new slice, and the project's flat
timing then failed on hold in every mode::

    FLAT TIMING FAIL func  fast setup    347.4 ps (0 endpoints violated), hold     -2.9 ps (2 endpoints violated): hold violated
    FLAT TIMING FAIL func  slow setup     50.0 ps (0 endpoints violated), hold     -1.0 ps (1 endpoints violated): hold violated

Both endpoints are scan flops of the top's chains fed from ``scan_in[17]``
and ``scan_in[18]``. Flat timing takes its port reference from a slice
register (178.9 ps of clock arrival at FF), while the capturing flop's clock
arrives at 220.1 ps, so the 50 ps through the input buffers did not cover
the hold requirement. The top's own timing, whose port reference is one of
its own registers, read no hold miss (+7.4 ps worst at FF in the route
stage's report with the 22 ps margin below). A route hold margin
of 22 ps on every endpoint took the worst flat hold only to -0.9 ps. The fix
that stayed gives the input ports alone a launch 20 ps earlier during the
router's hold repair (constraints/iller_pifo/route_hold.sdc, read by the
route stage only), and keeps the margin of 16 ps. Flat hold is then +9.7 ps
at FF and +28.7 ps at SS in all three modes.

The other own checks passed (scan shift, reset outputs, cell and SLVT
targets with 131,431 cells, outline and utilization), ``make
latency-check`` passed, and ``make review-check`` failed only on S12 (47
cycles against 10), as listed. Run 14 is the whole sign-off after these
fixes.
