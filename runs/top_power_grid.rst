.. ============================================================================
.. top_power_grid.rst : top grid against the slices' supply current
.. ============================================================================

=================================================
Top runs G1 to G3: grid at the slice straps
=================================================

1 Starting point
================

Sign-off of run R6 read a static drop of 21.3% on VDD (149 mV at u_slice1)
and 36.7% on VSS (257 mV at u_slice4) against the top's 1%. The slice alone
reads 0.59% and 0.56%. The item was listed as a fault of the analysis, on the
view that it put each slice's whole current on one node.

2 Reading of the current map
============================

The current and voltage files of that run show that the analysis gives every
supply pin shape of a slice its own node, at the centre of the shape, and
ties all of them to the slice's terminal. Each rail of the slice has 21 M5
straps of 0.12 um at 5.4 um pitch, so its 101 mA (70.8 mW at 0.7 V) splits
into 21 shares of 4.6 to 5.1 mA, which sum to 101.1 mA in every slice. Each
share enters at the strap's mid-height, 68.58 um in the south row and
249.21 um in the north row. Over the bus bands the top had no stack there,
so every share ran along the strap to the nearest M8 strap of its rail. The
lines below are the middle strap of u_slice1 and of u_slice5 on each rail.

.. code-block:: text

   VDD.current.csv  M5,193.8780,62.0400,M5,193.8780,68.5800,4.729e-03
   VDD.current.csv  M5,193.8780,249.2100,M5,193.8780,253.4200,4.690e-03
   VSS.current.csv  M5,194.0700,59.4400,M5,194.0700,68.5870,4.715e-03
   VSS.current.csv  M5,194.0700,249.2030,M5,194.0700,261.6200,4.739e-03
   VDD.voltage.csv  u_slice1,VDD,M1,193.8780,68.5800,0.551172

The strap segment between the share's node and the first stack is listed
below for each row and rail. All 21 straps of all four slices of a row show
the same segment.

=====  =====  ===========================  ===========  ==================
Rail   Row    Stack that takes the share   Strap run    Worst drop (R6)
=====  =====  ===========================  ===========  ==================
VDD    south  M8 at 62.0 um                6.54 um      149 mV, u_slice1
VDD    north  M8 at 253.7 um               4.21 um      105 mV, u_slice5
VSS    south  M8 at 59.4 um                9.15 um      197 mV, u_slice0
VSS    north  M8 at 261.9 um               12.42 um     257 mV, u_slice4
=====  =====  ===========================  ===========  ==================

The strap has 3.86 ohm per um in sign-off's sheet resistance, so the 6.54 um
at 4.73 mA account for 119 of the 149 mV at u_slice1, and the stack and the
M8 run to M9 for the rest. The drop is therefore the grid's, and the item is
no fault of the analysis.

3 Changes to the grid
=====================

The changes below are in the grid script and the power-grid settings of the
top. The cut pitches, the eight-row stacks (M6 patch of 614 nm against
640 nm) and the five spine pairs are kept.

* Two pairs of 0.8 um M8 straps at 0.5 um spacing, in the order VSS, VDD,
  VSS, VDD, are centred on each row's strap mid-height (66.63 to 70.53 um
  and 247.26 to 251.16 um) and run across the die. Every slice strap gets
  two stacks of its rail, 0.65 um from its mid-height on one side and
  1.95 um on the other.
* The bus bands are 64 um instead of 70 um, so that they start beyond the
  clusters. The outer 6 um of the former bands held 0.16% (south) and 0.44%
  (north) of the bands' routed M6 in run R6. The regular pairs keep their
  10.8 um phase, and the two pairs that overlapped the clusters are gone.
* M9 pairs stand on the M8 pitch of 10.8 um instead of 21.6 um (47 pin
  shapes a rail instead of 26 and 25). No slice strap is then more than
  5.4 um of M8 from an M9 strap of its rail, and both rails cross each
  strip, so the extra VDD strap over the west strip is removed.
* A VSS M8 strap of 0.8 um runs at 180.0 um, 0.9 um inside the spine's
  north edge, over each channel and 2 um to either side, where the cells at
  the channels' north feet read 1.28% on VSS in run G2. Blockages on M8
  while the grid is built cut it back to these three pieces, so that its
  stacks keep off the slices' pin edges, and each piece takes in an M9 VSS
  strap. The grid tool dropped the strap at 1.1 and 1.4 um from the spine's
  top VDD strap and kept it at 1.8 um. This strap is in run G3 only.

Run G1 also moved the spine's outer pairs to 0.3 um from its edges, next to
the channel feet. Its flow read SS setup 65 ps worse than run R6, with new
misses from u_slice4 to the load-data registers. Those wires leave the
slice's pin edge beside the moved stacks, whose M6 patches block about ten
M6 tracks there, but the cause was not proved. Run G2 keeps the spine pairs
of run R6.

4 Results
=========

Runs G1 to G3 are the flow of commit 57c3e0a with the changes above, built
from synthesis at 3 threads. The slice, rebuilt once with run G1, gave the
LEF and Liberty of run 26 byte for byte. The drop figures are sign-off's ir
check alone. In G1 the check ran without the levels check, which gives the
analysis the slices' power, so G1 figures hold the top's own cells only. A
second build of G3 from synthesis gave the same grid, placement and final
DEF byte for byte. The figures of the runs are listed below.

==============================  ==============  ==============  ==============  ==============
Figure                          R6              G1              G2              G3
==============================  ==============  ==============  ==============  ==============
Drop VDD                        21.26%          no slice        3.244%          3.244%
                                                current
Drop VSS                        36.74%          no slice        3.046%          3.046%
                                                current
Top cells, worst VDD            0.863%          0.712%          0.713%          0.694%
Top cells, worst VSS            1.151%          0.602%          1.280%          0.819%
Channel feet, worst VSS         1.151%          0.428%          1.254%          0.537%
Flow SS setup, WNS              -156.9 ps       -221.4 ps       -120.5 ps       -114.3 ps
Flow FF setup, WNS              +145.2 ps       +67.8 ps        +151.4 ps       +148.9 ps
Flow hold, SS / FF              +33.4 / +5.4    +29.5 / +2.1    +28.3 / +3.4    +30.1 / +8.2
Router violations, route, eco   0 / 0           not read        0 / 0           0 / 0
==============================  ==============  ==============  ==============  ==============

The worst slice nodes are u_slice5 on VDD (22.7 mV at 193.878, 249.21) and
u_slice3 on VSS (21.3 mV at 440.166, 68.585). Runs G2 and G3 read the same
figures to the microvolt, because the slices' part of their grids is the
same. The worst top cell of run G3 on VSS is in the spine's top row at x 302, y 180.1
um. In runs G2 and G3 each slice's current enters through the two stacks
next to the mid-height, 63 mA of the 101 mA through the nearer one on VDD in
the south row. The lines below are the middle strap of u_slice5.

.. code-block:: text

   VDD.current.csv  M5,193.8780,248.6000,M5,193.8780,249.2100,2.884e-03
   VDD.current.csv  M5,193.8780,249.2100,M5,193.8780,250.8800,1.996e-03

5 What stays open
=================

The top stays above its 1% on both rails in run G3, and the summed drop of
both levels is 3.84% on VDD and 3.61% on VSS against 2%, added by hand
because a run of the ir check alone has no power check for the own sum.
Each strap's share of 4.8 mA passes one stack of eight cuts per level,
which is 3.5 ohm with sign-off's via resistances (V5 11.8 ohm, V6 and V7
8.2 ohm a cut). Even one such stack exactly at every strap's mid-height
would leave 17 mV (2.4%) per slice, and the VDD and VSS mid-heights of a
slice lie within 7 nm of each other, so only one rail could have it. The top
grid alone can't bring the figure under 1% while each slice supply pin is a
single strap of 0.12 um with its node at mid-height. Supply pins given as
shorter shapes, or more or wider straps in the slice, are changes to the
slice and were not tried. The top's own cells are within 1% on both rails.

None of the runs was checked for DRC, LVS or slack in sign-off. Sign-off's
routing check (LEF rules, opens and shorts) and its electrical check were
run alone on runs G2 and G3, with the results below.

=====  ==================  ==============================================
Run    Routing             Electrical
=====  ==================  ==============================================
G2     pass, 6 of 6        pass, 13 of 13
G3     pass, 6 of 6        fail, 7 of 13: slew 0.337 ns against 0.32 ns
                           at remap41875/A, 3 pins over at SS, 1 at TT
                           and FF, in both modes
=====  ==================  ==============================================

The three pins of run G3 lie in the spine at (87.6, 173.3), (391.2, 137.4)
and (332.4, 139.6) um, away from the foot strap, the only shape that G3
adds to G2. The repair of the eco stage left them on a placement that the
new grid moved, and they are listed in ``signoff/pending`` until a layout
without them is built.


=============================================
Top run G4: feeds along the whole slice
=============================================

1 What was read
===============

Both levels' drop analyses passed over a fault of the metal. The slice's
analysis takes every supply pin shape as a source, and its pins were whole
M5 straps, so it held each strap at the supply over its whole length. The
top's analysis feeds each pin shape's share of the slice's current in at the
shape's centre, the strap's mid-height. The top's grid up to run R15 landed
stacks on the slice straps only beyond the bus bands, 64 um from the pin
edge, since every stack closes M6 across its strap. A strap of 0.12 um has
3.86 ohm per um in sign-off's resistances (M5 0.463 ohm a square), and each
carries about 4.8 mA, some 2.3 mA of it to the cells within 64 um of the
pin edge. Fed from beyond the band alone, the cells at the pin edge are
about 280 mV (40%) short by hand count. A trial of the slice's drop analysis
(OpenROAD's ``analyze_power_grid`` on the final layout of slice run 28, with
the power file of its sign-off run and the sources cut back to the straps
above 64 um) read 57%.

The routed top of run R15 uses M6 over the slice rows as below (share of the
tracks at 64 nm pitch, from the final DEF, both rows and all columns).

=====================  ========  ========
From the spine         M6        M7
=====================  ========  ========
0 to 5 um              72%       54%
5 to 10 um             62%       45%
10 to 15 um            51%       33%
15 to 30 um            19-37%    10-23%
30 to 136 um           under 9%  under 7%
=====================  ========  ========

2 What changed
==============

* The slice's supply pins are feed pads: pieces of each strap 1.6 um long,
  centred every 10.8 um (VDD from 5.4 um and VSS from 2.8 um above the pin
  edge), and every 5.4 um over the return buffer (``flow/pdn.tcl``, slice
  settings). The slice's layout is otherwise the same; only its pin shapes
  change.
* The top reads the pads from the slice's LEF and runs a pair of M8 straps of
  the pad length over each pair of pads, across the die and through the bus
  bands, in place of the regular pairs and the mid-height clusters. pdngen
  drops a strap that comes within its spacing rules of another call's, so
  pairs on one step go into one call. The top's own M5 pairs in the strips
  and channels keep to M7 inside the bands.

The pad pattern was chosen from trials of the slice's drop analysis on the
final layout of run 28 with the sources moved to the candidate pads (same
method as above). The trials are no sign-off figures.

=============================================  ============  ============
Pads                                           VDD           VSS
=============================================  ============  ============
whole straps (the slice's own sign-off, 28)    0.59%         0.56%
every 10.8 um                                  1.49%         1.38%
every 5.4 um                                   0.84%         0.81%
every 10.8 um, 5.4 um over the return buffer   0.84%         0.81%
=============================================  ============  ============

3 Results
=========

G4 is the flow of this change, slice at 8 threads and top at 8 threads from
the slice's new views (``make final-vmem``, build folder of its own). The
router ended with 0 violations in the route and eco stages. The top's flow
read SS setup +18.0 ps after the eco route and +15.4 ps in the final stage,
and the port registers within 20.8 ps of the mean.

The top's static drop is read by sign-off in the make signoff runs of
section 5.

4 Unchecked
===========

The 57% and the pad trials of sections 1 and 2 reran the analysis script
that sign-off had generated for slice run 28, with its sources changed; they
are trials for the choice of pads, not sign-off figures, and no such script
is kept. The slice of G4, built at 8 threads, missed one output by 0.8 ps in
sign-off's slack check (run 28, built at 12 threads, met by 1.4 ps); the layouts of the
closing make signoff run are built at 12 threads.

5 Sign-off
==========

Sign-off read the grid in two ``make signoff`` runs on clean clones, both
with these pads and straps: commit 8ce0c04 (top run R17, slice of that
build) and commit 1328478 (top run R18, slice run 29). Its IR check takes
each level's supply pins as its sources: the slice's 277 pads per rail on
M5 and the top's 47 M9 straps per rail.

==============================  ==========  ==========  ==========  ==========
Run                             Slice VDD   Slice VSS   Top VDD     Top VSS
==============================  ==========  ==========  ==========  ==========
R15, whole straps, mid-height   0.59%       0.56%       3.24%       3.04%
R17                             0.84%       0.81%       0.66%       0.81%
R18 and run 29                  0.84%       0.81%       0.63%       0.94%
==============================  ==========  ==========  ==========  ==========

The slice's worst node on both rails is the return buffer's supply
(``u_return.u_ram.u_ram`` at 110.26, 24.43 um), fed by one strap pair with
pads at half the pitch. The top's worst VSS node in R18 is a cell of the
spine's north row over column 2 (307.1, 180.09 um): the row hangs about
6 um of M5 from the spine's topmost VSS strap, and the foot strap above it
serves only the channels. A top pair of spine straps in mirrored order
(VSS nearest the north edge, in place of the foot strap) was built in a
trial from the slice views of G4 and not signed off. Sign-off's DRC, LVS,
routing and grid checks passed on R17 and R18, and the router ended both
with 0 violations. The summed drop of the two levels is 1.47% on VDD and
1.75% on VSS against 2% (R18 and run 29, the project's own sum in the
README).



=============================================
Top run R34: the foot strap across the die
=============================================

1 What was read
===============

The make signoff run of commit bc30b11 (top run R33) read 1.23% on VSS, over
the top's 1%, and 0.83% on VDD. The worst nodes of both rails lie in the
spine's north rows, y 176 to 181 um: under slice 6 at x 300 to 320 um
(VSS 1.23%, VDD 0.81%) and in the channel between slices 6 and 7 at x 380
to 395 um (VSS 1.16%, VDD 0.83%), the figures being the worst node of each
10 um by 4 um bin of sign-off's voltage files. The window x 300 to 325 um,
y 170 to 182 um holds 427 cells without fill, decaps and taps, 181 of them
BUFx12f: the buffers of the broadcast bus (``bc_data``, ``bc_row``,
``bc_tag``, ``bc_bank``), each of which drives the inputs of slices 2 and 6
and the next buffer. Sign-off's power file gives the top's standard cells
at most 0.88 mW in any 10 um by 10 um bin, and that bin is the one under
slice 6 at the spine's north edge.

The spine's topmost M8 pair puts VSS at 173.6 to 175.2 um and VDD at 176.2
to 177.8 um, so these cells hang up to 6 um of M5 (3.86 ohm per um) from
their VSS strap and about 3.5 um from their VDD strap. The foot strap, a
VSS strap on M8 at 0.9 um below the spine's north edge, served only the
channels and 2 um to either side; blockages cut it back under the slices.
This is the row that R18 had shown at 0.94%.

2 What changed
==============

* The foot strap runs across the die (``flow/vmem/pdn.tcl``). Its stacks
  stand on the top's M5 VSS straps, from M5 to M8; the slices' pins are on
  M3, which the stacks do not touch.
* The repair stage gained a last slew pass on the trimmed wires, for the
  other finding of R33 (``flow/vmem/eco.tcl``).

3 Results
=========

R34 is the flow of commit c547169 (12 threads). The router ended with 0
violations in the route and eco stages. Sign-off's ir check read VDD 0.59%
and VSS 0.47%, in a run of that check alone on the trial build and again
in the make signoff run of the same commit, which rebuilt R34 with equal
figures; DRC, LVS, routing and grid checks passed there. With slice run 29
the two levels add to 1.43% on VDD and 1.28% on VSS (the project's own sum,
README).
