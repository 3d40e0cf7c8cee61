Runs
====

One row for each run that reached a stage. Timing is at the slow corner with
5% derates and 38 ps of setup uncertainty; hold before the clock tree is with
ideal clocks. A dash means that the stage produces no such figure.

=== ======= ========== ========= ====== ====== ======= ======== === ======= =============
Run Commit  Level      Stage     WNS ps TNS ps Hold ps Overflow DRC Cells   Cell area um2
=== ======= ========== ========= ====== ====== ======= ======== === ======= =============
01  570487e pifo_slice synthesis +13.1  0      \-      \-       \-  17,794  \-
01  570487e iller_pifo synthesis -13.7  -39.8  \-      \-       \-  23,741  \-
02  570487e pifo_slice placement +17.6  0      -7.8    \-       \-  19,062  3,176
03  570487e iller_pifo placement -5.5   -5.5   +9.0    \-       \-  27,305  4,430
04  28f7913 pifo_slice cts       +37.6  0      +11.7   \-       \-  20,175  3,315
04  28f7913 pifo_slice global rt +42.7  0      +12.1   0        \-  \-      \-
04  28f7913 pifo_slice routed    +59.7  0      +12.2   0        0   20,629  3,358
05  eb1a525 pifo_slice sign-off  +73.2  0      +11.9   0        40  20,629  3,358
06  c97f457 pifo_slice sign-off  +60.6  0      +11.2   0        0   21,011  3,386
07A 28f7913 iller_pifo global rt -344.5 -27200 -41.8   0        \-  \-      \-
07H bb7202f iller_pifo global rt +15.9  0      -9.4    0        \-  31,146  \-
07H bb7202f iller_pifo routed    +76.7  0      +8.6    0        0   41,904  5,664
08  3b155e5 pifo_slice sign-off  +60.6  0      +11.2   0        0   21,011  3,386
08  e06fad3 pifo_slice sign-off  +60.6  0      +11.2   0        0   21,011  3,386
08  3b155e5 iller_pifo sign-off  +78.5  0      +7.6    0        512 41,904  5,628
09  6dab02b iller_pifo routed    +63.5  0      +7.0    0        0   \-      \-
09  9cd5648 pifo_slice sign-off  +60.6  0      +11.2   0        0   21,011  3,386
10  b5857e0 pifo_slice sign-off  +57.1  0      +10.0   0        0   21,095  3,412
11  61f1a22 pifo_slice sign-off  +57.1  0      +11.6   0        0   22,319  3,532
11  61f1a22 iller_pifo sign-off  +76.3  0      +11.5   0        464 40,805  5,574
12  7b8fe65 both       bench     \-     \-     \-      \-       \-  \-      \-
13  2fda273 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
14  a5dc9a1 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
15  a802cd1 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
15  a802cd1 iller_pifo sign-off  +62.0  0      +8.6    0        464 42,137  5,700
16  ca0602d both       bench     \-     \-     \-      \-       \-  \-      \-
17  dc50bb5 iller_pifo routed    +67.5  0      +8.5    2        0   29,270  4,653
17  dc50bb5 iller_pifo timing    +79.7  0      +8.1    \-       \-  29,270  4,653
18  3ca87e3 iller_pifo synthesis +5     0      \-      \-       \-  25,981  \-
18  584e991 iller_pifo bench     \-     \-     \-      \-       \-  \-      \-
19  c70a9e5 pifo_slice drc draws \-     \-     \-      \-       0   22,437  3,557
19  c70a9e5 iller_pifo drc draws \-     \-     \-      \-       998 31,943  5,026
20  c70a9e5 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
20  c70a9e5 iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
21  fa2e226 pifo_slice placement +42.2  0      +6.3    \-       \-  22,699  \-
21  fa2e226 pifo_slice placement +52.6  0      +5.1    \-       \-  21,896  3,510
21  fa2e226 pifo_slice placement +16.7  0      +6.0    \-       \-  22,297  \-
22  feea687 both       synthesis \-     \-     \-      \-       \-  103,225 \-
23  23d2632 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
23  23d2632 iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
24  23d2632 both       netlists  \-     \-     \-      \-       \-  \-      \-
25  fd8dc9d slice 1GHz placement -26.5  -58.5  +4.2    \-       \-  21,564  3,440
25  fd8dc9d top 1GHz   placement +4.8   0      +13.1   \-       \-  31,142  4,819
26  4a08acd slice 1GHz placement +12.3  0      +6.2    \-       \-  21,205  3,413
26  4a08acd slice 1GHz global rt -1.2   -1.2   +9.8    3        \-  \-      \-
26  4a08acd slice 1GHz routed    +46.5  0      +9.5    3        0   22,772  3,625
26  c3e14a6 slice 1GHz sign-off  +60.6  0      +9.6    3        0   22,772  3,625
26  4a08acd top 1GHz   placement -56.6  -1,422 +11.6   \-       \-  \-      \-
26  4a08acd top 1GHz   global rt -7.3   -33.1  -0.4    1        \-  \-      \-
26  4a08acd top 1GHz   routed    +12.4  0      +8.9    1        0   32,725  5,113
26  c3e14a6 top 1GHz   sign-off  +11.2  0      +9.0    1        464 32,725  5,113
27  a02eeb2 both 1GHz  bench     \-     \-     \-      \-       \-  \-      \-
28  5df484e pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
28  5df484e iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
28  5df484e slice 1GHz sign-off  +60.6  0      +9.6    3        0   22,772  3,625
28  5df484e top 1GHz   sign-off  +11.2  0      +9.0    1        464 32,725  5,113
29  914d5d2 both 1GHz  bench     \-     \-     \-      \-       \-  \-      \-
30  c7d3905 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
30  c7d3905 iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
30  c7d3905 slice 1GHz sign-off  +60.6  0      +9.6    3        0   22,772  3,625
30  c7d3905 top 1GHz   sign-off  +11.2  0      +9.0    1        464 32,725  5,113
31  da2410c both       capture   \-     \-     \-      \-       \-  \-      \-
32  2ad6764 both       bench     \-     \-     \-      \-       \-  \-      \-
33  c509a75 both       faults    \-     \-     \-      \-       \-  \-      \-
33  c509a75 both 1GHz  faults    \-     \-     \-      \-       \-  \-      \-
34  da2410c pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
34  da2410c iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
34  da2410c slice 1GHz sign-off  +60.6  0      +9.6    3        0   22,772  3,625
34  da2410c top 1GHz   sign-off  +11.2  0      +9.0    1        464 32,725  5,113
35  3bac62f top 1GHz   ECO       -55.6  -1,174 +9.3    \-       0   33,866  \-
35  426df37 top 1GHz   ECO       +9.4   0      +7.1    \-       0   33,866  \-
35  c511f9a top 1GHz   ECO       +5.8   0      +9.3    \-       0   33,866  \-
35  c511f9a iller_pifo sign-off  \-     \-     \-      \-       \-  32,972  \-
36  5f08615 pifo_slice ECO       +50.1  0      +11.7   0        0   22,770  \-
36  5f08615 slice 1GHz ECO       +46.4  0      +9.4    1        0   23,105  \-
36  fece249 iller_pifo ECO       +57.0  0      +7.6    1        0   32,973  \-
36  fece249 top 1GHz   ECO       +4.6   0      +9.1    1        0   33,867  \-
36  59f8724 pifo_slice sign-off  +64.8  0      +11.4   0        0   22,770  3,605
36  59f8724 slice 1GHz sign-off  +60.7  0      +9.6    1        0   23,105  3,673
36  fece249 iller_pifo sign-off  +62.9  0      +7.4    1        464 32,973  5,165
36  fece249 top 1GHz   sign-off  +1.2   0      +9.1    1        464 33,867  5,265
37  c430733 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
37  c430733 iller_pifo sign-off  +65.9  0      +7.3    0        464 31,943  5,026
37  c430733 slice 1GHz sign-off  +60.6  0      +9.6    0        0   22,772  3,625
37  c430733 top 1GHz   sign-off  +11.2  0      +9.0    0        464 32,725  5,113
37  c430733 pifo_slice ECO s-o   +64.8  0      +11.4   0        0   22,770  3,605
37  c430733 iller_pifo ECO s-o   +62.9  0      +7.4    0        464 32,973  5,165
37  c430733 slice 1GHz ECO s-o   +60.7  0      +9.6    1        0   23,105  3,673
37  c430733 top 1GHz   ECO s-o   +1.2   0      +9.1    0        464 33,867  5,265
38  2236c36 pifo_slice sign-off  +64.6  0      +11.4   0        0   22,437  3,557
38  2236c36 iller_pifo sign-off  +63.8  0      +8.7    0        464 32,287  5,050
38  2236c36 slice 1GHz sign-off  +60.6  0      +9.6    0        0   22,772  3,625
38  2236c36 top 1GHz   sign-off  +25.3  0      +8.0    0        464 32,786  5,121
38  2236c36 pifo_slice ECO s-o   +64.8  0      +11.4   0        0   22,770  3,605
38  2236c36 iller_pifo ECO s-o   +30.8  0      +8.7    2        464 33,350  5,192
38  2236c36 slice 1GHz ECO s-o   +60.7  0      +9.6    1        0   23,105  3,673
38  2236c36 top 1GHz   ECO s-o   +14.7  0      +7.9    1        464 33,914  5,271
39  2236c36 pifo_slice release   +64.6  0      +11.4   0        0   22,437  3,557
39  2236c36 iller_pifo release   +63.8  0      +8.7    0        464 32,287  5,050
39  2236c36 slice 1GHz release   +60.6  0      +9.6    0        0   22,772  3,625
39  2236c36 top 1GHz   release   +25.3  0      +8.0    0        464 32,786  5,121
39  2236c36 pifo_slice ECO rel   +64.8  0      +11.4   0        0   22,770  3,605
39  2236c36 iller_pifo ECO rel   +30.8  0      +8.7    2        464 33,350  5,192
39  2236c36 slice 1GHz ECO rel   +60.7  0      +9.6    1        0   23,105  3,673
39  2236c36 top 1GHz   ECO rel   +14.7  0      +7.9    1        464 33,914  5,271
40  2236c36 iller_pifo DRC       \-     \-     \-      \-       464 \-      \-
40  2236c36 top 1GHz   DRC       \-     \-     \-      \-       464 \-      \-
40  2236c36 iller_pifo ECO DRC   \-     \-     \-      \-       464 \-      \-
40  2236c36 top 1GHz   ECO DRC   \-     \-     \-      \-       464 \-      \-
41  91c2297 both       bench     \-     \-     \-      \-       \-  \-      \-
=== ======= ========== ========= ====== ====== ======= ======== === ======= =============

Records: run 01 (first synthesis and the window depth), run 02 (slice
placement), run 03 (top placement), run 04 (slice clock tree and routing),
runs 05 and 06 (whole sign-off of the slice), run 07 (routing the top), run 08
(whole sign-off of both levels), run 09 (the top's IR drop, DRC, slew and flat
timing), run 10 (the slice with the boundary of S6), run 11 (whole sign-off
with S6 and S7), run 12 (the bench's checks after two new tests), run 13 (the
slice with the sorted front part of S8, and flat hold at the top's input
ports), run 14 (the sign-off bench's simulator and the spill buffer flood),
run 15 (whole sign-off at RTL freeze), run 16 (tests for the mutants that
survived run 15, and the spill buffer six deep), run 17 (the top's hold and
repair buffers at their causes, and placement regions), run 18 (flow words
left unscrubbed behind a busy bank, design review S5 and its review), run 19
(two more draws of the DRC windows), run 20 (release 1.0, whole sign-off and
hand-off from a clean checkout), run 21 (three rules for design review S12,
attempts 1 to 3 in that order, each placed in an outline of its own), run 22
(the cell count against synthesis settings, the release setting's block
count in the row), run 23 (release 1.1, whole sign-off and hand-off from
a clean checkout), run 24 (the sign-off bench on both routed netlists
together), run 25 (first look at 1.0 ns, synthesis and placement of the
release RTL), run 26 (the 1 GHz grade built to GDS and signed off, attempt
1), run 27 (the bench's workload run at 1.0 ns, and the clock period
against its outcome), run 28 (release 1.2, whole sign-off of both grades
and hand-off from a clean checkout), run 29 (the workload run's rotating
lanes made independent of the bench's cycle count, with sweeps of start
offset and period, the old bench beside the new), run 30 (release 1.3,
whole sign-off of both grades and hand-off from a clean checkout), run 31
(scan capture of both routed netlists at both grades, against the RTL), run
32 (the bench's runs at eight more seeds, at 1.25 and 1.0 ns), run 33
(stuck-at faults on the top's 68 flops off the scan chains, both grades'
netlists with the bench's reset and TAP runs), run 34 (release 1.4,
whole sign-off of both grades and hand-off from a clean checkout), run 35
(the SRAM test bypass ECO: where its multiplexers go, the SLVT swaps, and
its first sign-off), run 36 (release 1.5, sign-off of the ECO'd levels
of both grades, their own checks and hand-off, on run 34's databases) and
run 37 (release 1.5 from a clean checkout: ``make -k signoff`` of both
releases at both grades, ``make handoff`` and the eight release runs; an
"ECO s-o" row is the sign-off of an ECO'd level) and run 38 (release 1.6:
the slice-write repair, the review cases of S12, the layout stages' stamps
of the constraints, and both levels of both grades laid out, signed off and
ECO'd again from a clean checkout) and run 39 (release 1.6's remaining
checks: the release runs of run 38's layouts, in rows "release" and "ECO
rel", whose figures equal run 38's, the SRAM pin and read logic checks, the
off-chain faults, the bad-input cases, the tail-drop count and CI in two
lanes) and run 40 (the tops' DRC alone, tried again on release 1.6's
layouts) and run 41 (the bench's check of the round robin of the drop
notices). An
ECO row gives the router's figures of the ECO stage on its own extraction,
and the ECO's cell count. Levels named 1GHz are the 1 GHz
grade's configurations, ``pifo_slice_1ghz`` and ``iller_pifo_1ghz``. The DRC column of a sign-off
run counts the deck's markers in the windows that it drew. The Overflow
column of the rows of runs 37 to 39 is the final global route's: the total of the
route stage's final congestion report for a released level, and the
entries of the ECO stage's congestion report (none written means 0) for an
ECO'd level. The layouts of runs 34 and 36 are the same, but three of their
sign-off rows give other figures there: run 34's 3 and 1 at 1 GHz equal the
last overflow that the router printed between its iterations, before its
final report of 0, and run 36's 1 at both ECO'd tops is a congestion report
left in the project's build folder by an earlier try of the ECO stage. The
route and ECO stages now remove an earlier report before they run, since
the router writes one only where it finds congestion.
