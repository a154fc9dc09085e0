.. ============================================================================
.. top_closure.rst : clean top route, repair on routed wires, RTL freeze
.. ============================================================================

=====================================================
Top runs R5 and R6: clean route, ECO and second pass
=====================================================

1 Starting point
================

Run R4 and the CI build of the committed flow left the top's detailed route
with violations at the slices' pin edges (88 after 24 router rounds, 3,562
where the router stopped after six). The router's extraction refuses a
layout with shorts, so the eco stage repaired nothing and the final stage
timed the top on placement estimates. Sign-off of such a layout read SS setup
-302 ps and FF hold -12.9 ps, and its full run found ``rst_n`` recovery 90 ps
short, the register crossing's decode 74 ps over its bound, IR drop of 2.97%
on VDD, 912 M6 width markers and a ``scan_en`` without a buffer tree.

2 Route at the pin edges
========================

The CI build's layout and a global route of its clock-tree database were
read by net and layer. The findings are listed below.

* M7 wires crossing the pin-edge lines numbered 5,939 at the south edge and
  6,162 at the north, 15.5 to 17.5 per um in 10 um bins at x 140 to 190 and
  350 to 390 um, against 15.6 M7 tracks per um.
* 76% of the M7 guides at the edges (11,868 of 15,688) belonged to nets whose
  pins all lie in the spine or on its pin edges and span less than 115 um.
  They climbed over the slices on M7, ran on M6 in the first 10 um of the bus
  band (118 to 137 of 156 tracks used there) and came back down.
* At a cut at x = 160 um the spine used 646 of 906 M2, 603 of 736 M4 and 443
  of 552 M6 tracks. Spine cell density was only 25 to 36%.

Global-route adjustments over the pin-edge bands, local nets held to M2 to M6,
and removal of the spine's M8 pairs moved nothing, or failed global routing.
A cell-free strip of 2.16 um along each pin edge with a router time limit
ended at 3,608 violations. A taller spine routed clean, provided that it grew
in steps of 8.64 um, after which rows (0.27 um offset), M4 (0.048 um) and M6
(0.064 um) are in phase again. Spines of 39.69 and 43.47 um lost the access
to the M5 clock pin of the mirrored copies (DRT-0073).

=====  ====================================  ================  ======================
Run    Change                                Global route      Detailed route
=====  ====================================  ================  ======================
CI     spine 35.37 um                        29,124 edges      3,562 after 6 rounds
R1     2.16 um strip, 1,800 s time limit     30,347 edges      3,608 at the limit
R5     spine 44.01 um                        9,162 edges       0 after 8 rounds, 177 s
=====  ====================================  ================  ======================

Runs R1 and R5 used the RTL of commit 62ad6a2 and the flow of commit d135e5e,
with only the change named. The die becomes 508.36 x 322.65 um (1.58 to 1). At the hottest bins the M7
crossings fall to 13.5 to 14.6 per um. Run R5 places at +33.1 ps, builds a
tree with 57.7 ps of hierarchy skew, and reads -171.8 ps at SS on global
routes.

3 Repair on routed wires
========================

The eco and final stages now extract in three steps: the router's own
extraction, the same with the layout's faults kept, and OpenROAD on the routed
DEF with the platform's via resistances. On the CI build with shorts the
second step read SS setup -324.5 ps against sign-off's -301.6, and the third
came within 0.4 ps of sign-off. Setup repair by buffering added 11,371 cells
and left 37,464 nets for the router, which then stopped at 202,294
violations, so setup repair keeps to a few resized cells. The ``scan_en`` tree
is repaired in the eco stage on extracted wires, with every other net held,
because trees sized on estimates routed with two to four times their slew and
a tree built with the clock tree tipped the global route into overflow.

4 Power grid
============

The bands next to the spine lost their M8 in run P1, so the strips inside
them hung on their M7 pairs alone (2.97% drop at x 0.5 to 11, y 208 um). The
M8 pairs now run over both rows on the 10.8 um pitch and stop at the slice
columns inside the bands, where they join the strips' M7 only. The spine has
five pairs, and every M5 to M8 stack keeps eight rows of cuts, which gives an
M6 patch of 614 nm against the 640 nm limit. A scratch build with this grid
on the old spine read 0.754% on VDD and 1.081% on VSS at sign-off.

5 Run R6 and its sign-off
=========================

Run R6 is both levels built at 8 threads on commit ecd14f2, with the RTL of
commit c614cdc (reset pipeline and grant register), the crossing bound of
commit 2344134, the spine of 44.01 um, the new grid and the eco stage above.
A first sign-off of that build found seven of the eight slices away from
their places in the GDS, because the GDS merge gave the slice's LEF a
relative path that the reader counts from the DEF's folder. Commit 734452c
fixed the merge, and LVS then passed. ``make signoff`` on a clean clone of
commit 603826a (run 26 of the slice and R6 of the top, after ``make ci`` in
the same clone) rebuilt the same layout at 8 threads, with the same slack to
the picosecond, and gave the sign-off figures below.

==============================  ==================  =========================
Figure                          Flow                Sign-off
==============================  ==================  =========================
Router violations               0 (route and eco)   0, routing passes
SS setup                        -156.9 ps           -147.0 ps, open
TT setup                        ..                  +45.1 ps
FF setup                        +145.2 ps           +155.4 ps
SS hold                         +33.4 ps            ..
FF hold, both modes             +5.4 ps             +4.5 ps
Clock skew, top registers       ..                  55.9 ps
Port-register skew              ..                  32.9 ps (limit 35.7)
DRC, LVS, electrical, clocks    ..                  pass (337 of 1,683
                                                    windows drawn for DRC)
IR drop VDD / VSS               ..                  21.3% / 36.7%, open
Cells, power                    63,124              617 mW
==============================  ==================  =========================

The sign-off verdict of the top is SIGNOFF OPEN: 26 checks pass, and slack
and IR drop are open under their pending rows. The slice passes (SIGNOFF
PASS, run 26, setup +6.9 ps at SS, hold +5.7 ps at FF).

The worst setup paths run from the broadcast register in the west strip to
the ``bc_`` inputs of slices 3 and 7. The broadcast register's clock passes
the slot's clock gate and comes out about 260 ps after the slices' clock pins
(467 against 205 ps at SS), while the slices' own trees add about 123 ps, and
the 450 um of wire to the far slices take about 550 ps through eight
repeaters against a 500 ps share. A broadcast register at the middle of the
spine was tried on the 35.37 um spine and failed global routing, because the
launch and broadcast buses then both crossed the west half of the spine.

The IR figures of the sign-off run count each slice with its own run's power,
70.8 mW, which the analysis puts on one node at the slice's centre (149 mV at
u_slice1, 257 mV at u_slice4). The slice draws that current over its M5
straps across its whole area, so the figure is not one of the grid. Without
the slices' current, in the first sign-off of run R6 made before the slice's
own run, VDD passed and VSS read 1.14% at the foot of the channel between
columns 2 and 3, just north of the spine. Both are open in
``signoff/pending``, the first as a ``tool:`` row, and no own check with the
slices' current spread over their supply pins stands in yet.
