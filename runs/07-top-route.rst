Run 07: routing the top level
=============================

Commands: the top's stage scripts of flow/flow.mk (floorplan to final), 4
threads, and ``signoff run signoff/iller_pifo.toml --only
slack,electrical,clocks,placement,routing``, on the routed slice of run 04.
Global-route figures are at SS with 5% derates, hold before repair.

The first global route of the top (run A) had no overflow, but 9.8% of the
die lay above what detailed routing can fill, around the middle of the spine,
and setup fell from +49.9 ps after the clock tree to -344.5 ps. Routed wire
was 1.86 times the placed length, against 1.41 in the slice. The worst path
ran from a lane's ``s3_kind`` register to ``g_bank[6]``'s read address, 22 um
apart pin to pin and 161 um in wire. The two bank columns stood back to back
in the middle of the spine with their pins facing outward. Logic that serves
banks of both columns sat in the 4 um gap between them, behind both pin
edges, and every wire from it climbed over a bank on M6, the only free
horizontal layer there. Two smaller faults came to light on the way: the
mirrored south slices stood half an M4 track off (458 slice pins without an
access point), and the west column's pins sat under an M5 track, which the
router reached with vias from above the bank.

=== ========================================== ===================== ====== ========== ================================
Run Change                                     Setup WNS / TNS       Hold   Over 100%  Outcome
=== ========================================== ===================== ====== ========== ================================
A   starting state                             -344.5 ps / -27.2 ns  -41.8  9.8%       458 slice pins off track
B   pins face a 13 um channel, slices on track -358.7 ps / -19.8 ns  -21.9  7.0%
C   B with placement density 0.40              -26.6 ps / -0.12 ns   -10.4  4.1%
D   C with a 19.44 um channel                  -3.7 ps / -5.3 ps     -7.6   3.5%
E   D with spine M5/M6 straps at 8.64 um       +7.4 ps / 0           -2.1   2.7%       2,236 router faults
F   E with straps clear of the pin edges       +7.3 ps / 0           -6.6   2.2%       2,343 faults, west pin edge
G   F with pins between M5 tracks              +10.0 ps / 0          -8.7   2.0%       795 faults, M6 over the column
H   columns against the spine's edges          +15.9 ps / 0          -9.4   0.2%       routed clean
=== ========================================== ===================== ====== ========== ================================

Run H keeps the plan's rules: the columns span the middle half of the
spine's height, but stand against its edges with their pins facing each
other, so all spine logic lies between them and only the wires to the slices
cross a bank. Its clock tree gave +24.9 ps setup and +9.8 ps hold with 31,146
cells. Repair on the global routes gave +63.5 ps and +10.0 ps, and detailed
routing reached 0 violations in 7 iterations with 484,321 um of wire. The
final layout has 41,904 cells and 5,664 um2 of cells. The sign-off layout
checks passed: setup +76.7 ps, hold +8.6 ps, clock skew 25.9 ps, latency
335 ps at SS, port skew 14.2 ps.

About 7,000 hold buffers and 7,076 repair buffers were added. Most repair
buffers come from the router's cure for crosstalk on nets into or over the
blocks, which no limit asks for. The placement does not gather the lanes at
the north end or the slice crossbar at the south end of the spine, and the
TAP and BIST registers sit at about 210 um rather than mid-height: the
placer follows the pins and the banks, and no region holds them. IR drop
was not run after the spine's straps were halved.
