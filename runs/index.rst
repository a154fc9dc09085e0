.. ============================================================================
.. index.rst : table of layout runs of both levels
.. ============================================================================

==========
Run table
==========

Every run that decided something is listed below, in order, with the record
that explains it. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 20 ps setup uncertainty from the constraints. Placement figures
use ideal clocks and placement parasitics, routed figures extracted
parasitics. Hold at placement is with ideal clocks and is shown for
reference only. Overflow is the global router's count of overfull edges, and
DRC the detailed router's violations. Area is that reported by synthesis,
macros included. Figures that rest on the macros' typical-only Liberty are
estimates.

1 Slice
=======

The slice runs are listed below. Runs up to 15 used working copies of the
RTL that preceded its first commit, and run 16 that of commit a241425. Runs
17 to 25 used the RTL of commit 62ad6a2, and run 25 is the flow of commit
3cb3c8b. Run 26 is ``make signoff`` on a clean clone of commit 603826a, with
the RTL of commit c614cdc. Run 27 is a rebuild from synthesis with the
flow of the record ``flow_signoff_agreement``, on the same RTL, and its
sign-off is the slack and electrical checks alone. Run 29 is the slice of
the make signoff run of commit 1328478, the first with feed pads as supply
pins (``top_power_grid``). Figures of sign-off runs are those of the sign-off command at SS
(setup) and FF (hold), in both modes.

=====  ============  =======  =======  ========  =======  ====================  =====  ==========  ===============================
Run    Stage         WNS ps   TNS ps   Hold ps   Util     Overflow              DRC    Area um2    Record
=====  ============  =======  =======  ========  =======  ====================  =====  ==========  ===============================
1      place         -36.6    -658.7   +7.6      69%      not run               ..     10,322.7    ``slice_first_synthesis``
7      place         -248.6   -6,348   +4.1      69%      44,000 edges (41%)    ..     10,530      ``slice_routing_congestion``
X2     route (GR)    -17.3    -325.3   +0.4      72%      37,158 edges, stop    ..     10,530      ``slice_routing_congestion``
TS     place         -45.5    -76.3    +8.7      58%      207 edges             ..     10,530      ``slice_routing_congestion``
12     place         -36.3    -2,715   +3.4      67%      6,380 edges (17%)     ..     8,847.5     ``slice_routing_congestion``
13     place         +26.0    0        +7.6      67%      ..                    ..     8,847.5     ``slice_first_route``
15     route         -30.9    -122.0   +6.5      70%      484 edges             0      8,847.5     ``slice_first_route``
16     route         -16.6    -171.8   +4.5      70%      ..                    0      9,462.2     ``slice_first_route``
17     sign-off      -125.5   ..       -6.6      ..       ..                    0      9,454.5     ``slice_closure``
18     final         -6.5     -18.9    +8.8      ..       ..                    0      ..          ``slice_closure``
22     sign-off      -0.5     ..       +3.2      ..       ..                    0      ..          ``slice_closure``
25     sign-off      +0.6     0        +3.2      69.9%    ..                    0      9,454.5     ``slice_closure``
26     sign-off      +6.9     0        +5.7      69.8%    ..                    0      ..          ``top_closure``
27     final         +0.4     0        +5.4      ..       ..                    0      ..          ``flow_signoff_agreement``
27     sign-off      +1.4     ..       +4.8      ..       ..                    0      ..          ``flow_signoff_agreement``
28     sign-off      +1.4     0        +4.8      69.9%    ..                    0      ..          ``top_timing``
29     sign-off      +3.7     0        +5.6      69.8%    ..                    0      ..          ``top_timing``
=====  ============  =======  =======  ========  =======  ====================  =====  ==========  ===============================

2 Top
=====

The top runs are listed below. Utilization counts the top's own cells over its
own rows (strips, spine, channels, north strip). Runs T13 and T14 used the
RTL of commit 6c66931, and T14 the slice constraints of commit 1421380. Runs
P1 to R4 used the RTL of commit 62ad6a2, the top flow of commit c77b08b and
the views of the slice as routed before its closure runs. The route figures
of R4 are those of the sign-off command's own extraction. R5 is read on
global routes (RTL of commit 62ad6a2, spine of 44.01 um), and R6 is the flow
of commit ecd14f2 on the RTL of commit c614cdc, whose ``make signoff`` run on
commit 603826a gave the same layout and the sign-off figures. A1 is the top
rebuilt from synthesis on the views of slice run 27, and A2 is A1 with the
eco stage's slew repair of that record. Their sign-off is the slack and
electrical checks alone. G1 to G3 are the flow of commit 57c3e0a with the
grid changes of their record, and their IR figures are those of sign-off's
ir check alone. R7 to R14 are the runs of the record of wire estimates and
buses on the RTL of commit c614cdc, R12 to R14 on the flow of A1 and A2 with
slice run 27; the sign-off figures of R10, R11 and R14 are those of its
slack and electrical checks alone. R16 is R15's flow with the trim on the
routed wires, built at 8 threads, and its sign-off figure is that of the
slack check alone. G4 is the grid of feed pads, built at 8 threads in a
folder of its own. R17 and R18 are the tops of the make signoff runs of
commits 8ce0c04 and 1328478 (12 threads); R17's hold figure in sign-off is
that of the shift mode at SS, and its run was stopped after the top's
sign-off. R19 to R22 rebuild the base from synthesis for the late budgets
(``top_late_budgets``), R19 to R21 at 8 threads and R22 at 12. R23 to
R26 change the trim and the clock gates (R26 of commit 40a5ec5, at 12
threads and again at 8 with the same layout); R24 was stopped after its
final stage. R27 to R33 lay out the reset wires for the reset assertion
bounds (``reset_assertion``): R27 at 12 threads, with release 1.1's flow and
the new constraints from placement on, R28 (commit 302934f) at 12, R29 at
8, R30 and R33 at 3, R31 and R32 at 4; R32 was stopped after placement.
R33 (commit bc30b11) was rebuilt at 12 threads by make signoff with equal
figures, and its sign-off figures are those of that run. R34 (commit
c547169) runs the foot strap across the die and adds a last slew pass to
the repair stage (``top_power_grid``, ``reset_assertion``); it was built at
12 threads in a folder of its own and rebuilt by make signoff with equal
figures, and its sign-off figures are those of that run.

=====  ========  =======  =======  ========  =======  =============================  ==========  ===========================
Run    Stage     WNS ps   TNS ns   Hold ps   Util     Overflow                       Cells       Record
=====  ========  =======  =======  ========  =======  =============================  ==========  ===========================
T2     place     -1,012   -772     +21       41%      ..                             53,761      ``top_placement``
T6     place     -42.9    -30.8    +16.1     35%      25% of the die (scratch)       51,356      ``top_placement``
T12    place     -73.3    -36.2    0.0       35.5%    27% of the die (scratch)       49,671      ``top_placement``
T13    place     -36.6    -8.04    -1.8      40.9%    not run                        56,908      ``top_placement``
T14    place     +0.1     0        +20.5     40.9%    not run                        57,233      ``top_placement``
P1     place     -83.5    -84.4    +16.4     ..       15,894 edges                   61,999      ``top_route``
P4     place     +37.4    0        +21.2     ..       0 edges                        58,768      ``top_route``
R4     cts       +12.1    0        +10.0     ..       ..                             ..          ``top_route``
R4     route     -238     ..       -18.5     ..       88 router violations           58,679      ``top_route``
R5     route     -171.8   -185.8   -13.4     ..       9,162 edges, 0 router viol.    ..          ``top_closure``
R6     final     -156.9   ..       +5.4      ..       0 router violations            ..          ``top_closure``
R6     sign-off  -147.0   ..       +4.5      ..       0 router violations            63,124      ``top_closure``
A1     final     -144.5   -205.8   +5.6      ..       ..                             ..          ``flow_signoff_agreement``
A1     sign-off  -144.4   ..       +5.6      ..       ..                             ..          ``flow_signoff_agreement``
A2     final     -143.7   -206.4   +5.5      ..       0 router violations            ..          ``flow_signoff_agreement``
A2     sign-off  -143.3   ..       +5.5      ..       ..                             ..          ``flow_signoff_agreement``
G1     final     -221.4   -227.8   +2.1      ..       not read                       ..          ``top_power_grid``
G2     final     -120.5   -163.0   +3.4      ..       0 router violations            ..          ``top_power_grid``
G3     final     -114.3   -134.5   +8.2      ..       0 router violations            ..          ``top_power_grid``
R7     final     -27.1    -2.22    +10.8     ..       5,791 edges, 0 router viol.    ..          ``top_timing``
R8     final     -1.8     -0.01    +10.4     ..       5,791 edges, 0 router viol.    ..          ``top_timing``
R10    sign-off  -0.5     ..       +7.8      ..       0 router violations            ..          ``top_timing``
R11    sign-off  +6.8     0        +7.9      ..       0 router violations            ..          ``top_timing``
R12    final     -13.6    -0.03    +9.5      ..       0 router violations            ..          ``top_timing``
R13    final     -7.3     -0.01    +11.2     ..       0 router violations            ..          ``top_timing``
R14    sign-off  +4.6     0        +10.5     ..       0 router violations            ..          ``top_timing``
R15    final     -6.0     -0.01    +9.2      ..       0 router violations            57,091      ``top_timing``
R15    sign-off  -6.1     ..       +9.2      ..       0 router violations            57,091      ``top_timing``
R16    final     +9.3     0        +9.2      ..       0 router violations            ..          ``top_timing``
G4     final     +15.4    0        ..        ..       0 router violations            ..          ``top_power_grid``
R17    final     -10.3    -0.04    +25.7     ..       0 router violations            ..          ``top_timing``
R17    sign-off  -9.9     ..       -3.0      ..       0 router violations            59,261      ``top_timing``
R18    final     +3.3     0        +5.9      82.4%    0 router violations            59,559      ``top_timing``
R18    sign-off  +3.4     0        +5.9      82.4%    0 router violations            59,559      ``top_timing``
R19    final     +4.7     0        +5.4      ..       0 router violations            ..          ``top_late_budgets``
R20    final     +5.1     0        +5.7      ..       0 router violations            ..          ``top_late_budgets``
R21    final     +5.8     0        +5.7      ..       0 router violations            ..          ``top_late_budgets``
R22    final     +7.2     0        +6.1      ..       0 router violations            ..          ``top_late_budgets``
R23    final     +4.1     0        +5.9      ..       0 router violations            ..          ``top_late_budgets``
R24    final     -0.5     ..       ..        ..       0 router violations            ..          ``top_late_budgets``
R25    final     +5.9     0        +6.0      ..       0 router violations            ..          ``top_late_budgets``
R26    final     +11.4    0        +8.0      ..       0 router violations            ..          ``top_late_budgets``
R27    final     +2.2     0        +5.4      ..       ..                             ..          ``reset_assertion``
R28    final     +3.9     0        +6.1      ..       ..                             ..          ``reset_assertion``
R29    final     -22.1    -0.02    ..        ..       ..                             ..          ``reset_assertion``
R30    final     -20.7    -0.83    +5.4      ..       ..                             ..          ``reset_assertion``
R31    final     +1.0     0        +5.1      ..       ..                             ..          ``reset_assertion``
R32    place     -156.6   -322.6   +22.0     ..       not run                        54,509      ``reset_assertion``
R33    final     +5.5     0        +5.4      ..       0 router violations            ..          ``reset_assertion``
R33    sign-off  +5.4     ..       +5.4      82.2%    0 router violations            57,414      ``reset_assertion``
R34    final     +10.2    0        +5.7      ..       0 router violations            ..          ``reset_assertion``
R34    sign-off  +10.4    ..       +5.9      82.3%    0 router violations            58,430      ``reset_assertion``
=====  ========  =======  =======  ========  =======  =============================  ==========  ===========================

3 Late revision
===============

The late revision's runs are listed below, with the late constraints. Runs
L1 and L2 use the routed top of run R6, and runs L3 to L5 that of commit
340b8d6. ECO figures are the flow's at SS and FF together, and sign-off
figures those of its slack check at SS.

=====  ==========  ================================================  ==================
Run    Stage       Result                                            Record
=====  ==========  ================================================  ==================
L1     margins     request inputs -66.5 ps on 404 ends (SS)          ``late_margins``
L2     ECO, final  request inputs -61.1 ps on 48 ends, 0.93% of the  ``late_eco``
                   top's instances changed
L3     sign-off    -44.1 ps on 44 ends, 1.61% of the top's           ``late_eco``
                   instances changed
L4     ECO         both optimizer trials taken back, layout equal    ``late_eco``
                   to L3
L5     sign-off    -35.9 ps on 41 ends, 1.70% of the top's           ``late_eco``
                   instances changed
L6     sign-off    -25.2 ps on 33 ends on the top of R18, 5.76% of     ``late_eco``
                   the top's instances changed (over 3%)
L7     sign-off    -26.4 ps on 37 ends on the top of R18, 1.31% of   ``late_eco``
                   the top's instances changed (release 1.0)
L8     sign-off    -19.9 ps on 31 ends on the top of R18, 2.46% of   ``late_eco``
                   the top's instances changed, SLVT 32.8%
L9     ECO, final  -7.7 ps on 1 end on the top of R22, 0.00%          ``late_eco``
L10    ECO, final  -6.3 ps on 1 end on the top of R22, 0.19%          ``late_eco``
L11    ECO, final  +11.35 ps on the top of R26, 0.46% of the top's    ``late_eco``
                   instances changed, SLVT 30.8%
L12    sign-off    -27.5 ps on 4 ends, the reset assertion paths to  ``reset_assertion``
                   ports 4 to 7, on the top of R33, 0.31% of the
                   top's instances changed, SLVT 30.0%
L13    sign-off    -35.5 ps on 4 ends, the reset assertion paths to  ``reset_assertion``
                   ports 4 to 6 and to ``req0_ready``, on the top
                   of R34, 0.27% of the top's instances changed,
                   SLVT 31.2%
L14    sign-off    -2.5 ps on 1 end, the reset assertion path to     ``reset_assertion``
                   ``req0_ready``, on the top of R34; ports 4 to 7
                   +18.6 ps; 0.27% of the top's instances changed,
                   SLVT 31.2%
L15    sign-off    +0.56 ps, every end met, the reset assertion      ``reset_assertion``
                   paths among them, on the top of R34, 0.27% of
                   the top's instances changed, SLVT 31.2%
=====  ==========  ================================================  ==================
