.. ============================================================================
.. integration.rst : notes for placing vmem in the vector core
.. ============================================================================

==============================
Denbigh-VMEM Integration Notes
==============================

1 Design
========

Denbigh-VMEM (``vmem``) is the 128 KiB vector local memory of one vector
core, with eight request ports, eight load-data ports and an AHB-Lite slave
for its registers. It is a hard block in ASAP7 of 508.36 x 322.65 um (1.58
to 1), placed between the address generators to the west and the register
file to the east. It contains eight copies of the hardened slice
``vmem_slice`` (115.02 x 136.62 um). Its ports and their behaviour are given
in the Denbigh-VMEM Interface Specification. The outline is fixed at RTL
freeze, and the pin positions below are those of the routed block.

Unless stated otherwise, the figures in these notes come from the hand-off
views of the base revision, built by ``make handoff`` from the layout of slice
run 26 and top run R6, and from ``make signoff`` of commit 603826a on that
layout.

2 Clocks
========

The block takes two clocks, which need no phase relation to each other.

=========  ===========  =========  ============  ======================================
Clock      Frequency    Period     Scan shift    Use
=========  ===========  =========  ============  ======================================
``clk``    1.40 GHz     0.714 ns   100 MHz       request and load-data ports, all storage
``hclk``   800 MHz      1.25 ns    100 MHz       AHB-Lite slave
=========  ===========  =========  ============  ======================================

Each clock may run at or below its rated frequency, with the ``clk`` period at
most the ``hclk`` period. ``hclk`` may stop while no register transfer is in
progress and neither reset is held.

The block's own budget includes 20 ps of setup and 8 ps of hold uncertainty on
each clock. Both clocks must run while a reset is held, because all but 9 of
the block's flip-flops reset synchronously.

2.1 Insertion delay
-------------------

The clock trees of the top and of the slices are built and balanced inside the
block. The slices' clock pins are sinks of the top's ``clk`` tree, clocked
early by the insertion delay of their own trees. The table below gives the
insertion delay from each clock pin to the earliest and the latest register or
macro clock pin, as the Liberty models state it (minimum and maximum clock
tree path, at 20 ps of slew at the pin), and the mean arrival at the top's own
registers, measured on the routed block with extracted wires.

=========  ======  ===========  ===========  ================  ================
Clock      Corner  Earliest     Latest       Mean arrival      Mean arrival,
                                                               sign-off
=========  ======  ===========  ===========  ================  ================
``clk``    SS      286.4 ps     398.6 ps     363.9 ps          363.9 ps
``clk``    FF      191.6 ps     268.1 ps     245.5 ps          ..
``hclk``   SS      111.8 ps     119.5 ps     139.8 ps          ..
``hclk``   FF      77.2 ps      83.6 ps      90.0 ps           ..
=========  ======  ===========  ===========  ================  ================

These are the figures of run R34 (the hand-off views of the base revision,
built from the make signoff run of commit c547169); sign-off reports only
the mean at SS of ``clk``. The late revision's clock table gives the same
means (``clk`` 363.9 ps at SS and 245.5 ps at FF), as its clock tree is the
base's.

The earliest ``clk`` path ends in a slice, whose registers the top's tree
reaches first. The models' tables run from 0 to 303 ps of slew at the pin, so
the chip's own clock slew selects its figure. The mean arrival is taken with
the constraints' driving cell on the clock pin (``BUFx4_ASAP7_75t_L``, 11 to
13 ps at SS and 5 to 6 ps at FF in the final stage's timing reports), which the
models leave out, so it can exceed the models' latest path on ``hclk``. The
mean arrival of the hand-off views and sign-off's figure differ by less than
1 ps. Inside a slice, ``clk`` reaches the registers and macros 129.7 to
202.9 ps after the slice's pin at SS and 83.0 to 138.4 ps at FF (slice run
29, 20 ps of slew at the pin).

2.2 Port timing reference
-------------------------

Every port budget of section 7 counts from the mean clock arrival at the
top's own registers, which the constraints represent by the register nearest
that mean. An input budget of 321 ps therefore means that the data must arrive
at the pin within 321 ps of a ``clk`` edge taken 363.9 ps after the edge at the
``clk`` pin (SS). The Liberty models contain this reference in their arcs, so
that a chip timed with them needs no latency of its own for the block. The
clock tree of the chip must deliver ``clk`` to the block's pin earlier than to
the neighbouring logic by about the mean arrival, or that logic must absorb
the difference.

3 Resets
========

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, may be asserted at any time without reference to a clock, and are
released inside the block through its own synchronizers. Each must be held low
for at least 16 ``clk`` cycles and at least 8 ``hclk`` cycles, as the
Denbigh-VMEM Specification, section 5.1, derives. At the functional clock
frequencies these are 11.4 ns and 10 ns, so a low time of 12.5 ns meets both.

The two resets may be asserted alone or together, in traffic or during a
register transfer, with the outcomes given in the Denbigh-VMEM Interface
Specification, section 8. At power-up both must be held for the minimum
length. After ``rst_n`` rises, ``req<p>_ready`` rises at the earliest in the
cycle after the third rising ``clk`` edge at which ``rst_n`` is high. Register
transfers whose address phase is at least 8 ``hclk`` cycles after the rise
complete with OKAY.

``hresetn`` stands on the west edge just north of the AHB-Lite pins, and
``rst_n`` on the north edge at x 190 um (section 6). The block bounds its own
wires from ``rst_n`` and ``hresetn`` to one period of their clock and cuts
hold on them, because release is asynchronous. The chip's reset needs no
timing towards the block beyond the minimum length.

Assertion takes ``req<p>_ready`` and ``ld<p>_valid`` low through the port
synchronizers' clear arcs, and ``hresetn`` sets ``hreadyout`` and clears
``hresp`` likewise. In the base revision they reach the ports within the
period less the output budgets of section 7, so a receiver sees them low at
the second rising edge after the reset falls, in both revisions (the late
one with 0.56 ps in hand at SS on ``req0_ready``). The Liberty models carry these
paths as arcs from ``rst_n`` to each ``req<p>_ready`` and ``ld<p>_valid`` and
from ``hresetn`` to ``hreadyout`` and ``hresp``.

4 Request and load-data ports
=============================

A request is transferred at a rising ``clk`` edge at which valid and ready are
both high. ``req<p>_ready`` is registered and does not depend on
``req<p>_valid``, so a master may wait for it without a combinational loop.

Every load carries a tag. The n-th load transferred on a port after the core
reset must carry tag n mod 64, counting loads only. The block checks the rule
and sets the port's bit in TAG_ERROR when it is broken, and it keeps serving
the port in transfer order with correct data. A port has at most 64 loads
outstanding, and its ready stays low while it has 64.

The load-data ports have no ready. The receiver must take every word in the
cycle in which ``ld<p>_valid`` is high. Loads of one port leave in tag order,
at most one per cycle, and 11 cycles after their request when no bank conflict
occurs on any port in the window given in the Denbigh-VMEM Interface
Specification, section 4.2.

A bank takes at most two requests of one cycle. Eight requests to one bank in
one cycle therefore launch over four cycles. The requests of every port that
follow them wait, and ``req<p>_ready`` can fall on all ports as the
Denbigh-VMEM Interface Specification, section 3.3, describes. Address
generators that keep the requests of one cycle on distinct banks meet this
only when a bank runs short of credits or reaches THRESHOLD, as the
Denbigh-VMEM Interface Specification, section 3.4, gives for a bank that takes
a request in every cycle.

5 AHB-Lite master
=================

The slave follows the AMBA AHB-Lite protocol specification. The master and the
bus must keep the rules below.

* No transfer to the slave starts before the third rising ``hclk`` edge after
  ``hresetn`` rises.
* Every access is a 32-bit word access (``hsize`` = 3'b010, ``haddr[1:0]`` =
  0). Other sizes and alignments get ERROR and have no effect.
* The slave decodes ``haddr[11:0]``, so the bus decoder gives it a 4 KiB
  region.
* A register transfer has wait states while it crosses to ``clk`` and back,
  typically 6 to 10 ``hclk`` cycles, and the bus must allow up to 40.
* A transfer that meets the core domain in reset ends with ERROR and has no
  effect. The master may repeat it once the core has left reset.

6 Pins
======

The signal pins of the base revision are listed below by interface, as its
pin table gives them (``make handoff`` on the make signoff run of commit
c547169, unchanged from commit bc30b11). Against release 1.1, ``rst_n``
moved from the west edge to the north edge, the west groups moved by up to
0.9 um, ``ld2_*`` by 0.3 um and ``hclk`` to x 1.932 um. Positions are pin centres along the edge, in um from the
south-west corner of the block. Within a group the pins follow the port list of
the RTL (for a request port ``valid``, ``ready``, ``store``, ``addr``, ``tag``
and ``wdata``, for a load-data port ``valid`` and ``data``, for the AHB-Lite
slave ``hsel`` to ``hrdata``), each bus from bit 0, from south to north or from
west to east, at a pitch of 0.096 um.

==============================  =====  ======  =====  =====================
Pins                            Count  Edge    Layer  Position (um)
==============================  =====  ======  =====  =====================
``req0_*``                      87     west    M4     y 27.468 to 35.724
``req1_*``                      87     west    M4     y 63.180 to 71.436
``req2_*``                      87     west    M4     y 98.892 to 107.148
``req3_*``                      87     west    M4     y 134.700 to 142.956
``req4_*``                      87     west    M4     y 154.380 to 162.636
``req5_*``                      87     west    M4     y 179.724 to 187.980
``req6_*``                      87     west    M4     y 215.436 to 223.692
``req7_*``                      87     west    M4     y 251.244 to 259.500
AHB-Lite                        86     west    M4     y 286.956 to 295.116
``hresetn``                     1      west    M4     y 295.212
``ld0_*``                       65     east    M4     y 54.252 to 60.396
``ld1_*``                       65     east    M4     y 114.636 to 120.780
``ld2_*``                       65     east    M4     y 134.604 to 140.748
``ld3_*``                       65     east    M4     y 182.316 to 188.460
``ld4_*``                       65     east    M4     y 242.700 to 248.844
``ld5_*``                       65     east    M4     y 262.668 to 268.812
``ld6_*``                       65     east    M4     y 282.732 to 288.876
``ld7_*``                       65     east    M4     y 302.700 to 308.844
``hclk``                        1      north   M5     x 1.932
``rst_n``                       1      north   M5     x 189.996
``scan_*``                      23     north   M5     x 251.052 to 253.164
``clk``                         1      north   M7     x 254.160
==============================  =====  ======  =====  =====================

The west and east pins lie at x 0.042 and 508.314 and the north pins at
y 322.6. Signals route to M7 inside the block, and M8 and M9 carry power only.
The LEF abstract blocks every layer from M1 to M9 over the whole block, so the
chip routes no wire across it. The slice's pins all lie on its spine edge, on
M3 but for ``clk`` on M5, and matter only for a chip that reads the block's
netlist flat.

6.1 Late revision
-----------------

The late revision moves load-data ports 4 to 7, in order, to the eastmost
80 um of the north edge (section 10), port 4 westmost. Every other pin keeps
its place. The positions below are those of the late revision's pin table
(``make handoff REVISION=late`` on the make signoff build of commit c547169
with the late revision of commit 4d7ee9c, unchanged from commit bc30b11);
each port runs from its ``valid`` pin at the west end through ``data[0]`` to
``data[63]`` at the east end, two tracks apart, on the north edge at
y = 322.608 um (M5) or 322.615 um (M7).

==============================  =====  ======  =====  =====================
Pins                            Count  Edge    Layer  Position x (um)
==============================  =====  ======  =====  =====================
``ld4_*``                       65     north   M5     440.460 to 446.604
``ld5_*``                       65     north   M5     460.620 to 466.764
``ld6_*``                       65     north   M7     478.864 to 487.056
``ld7_*``                       65     north   M5     488.172 to 494.316
==============================  =====  ======  =====  =====================

7 Timing at the boundary
========================

The block meets the external delays below. Each is the part of the clock period
that the logic outside the block may use, counted from the reference of
section 2.2. The budgets assume that every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

=====================  ======  ============  =============  ======================
Ports                  Mode    Base          Late revision  Fraction of the period
=====================  ======  ============  =============  ======================
``req<p>_*`` inputs    func    321 ps        393 ps         45% / 55%
``req<p>_ready``       func    321 ps        393 ps         45% / 55%
``ld<p>_*`` outputs    func    286 ps        357 ps         40% / 50%
AHB-Lite ports         func    500 ps        500 ps         40%
scan chains 0 to 9     func    286 ps        286 ps         40%
scan chain 10          func    500 ps        500 ps         40%
all ports              shift   4 ns          4 ns           40% of 10 ns
=====================  ======  ============  =============  ======================

Setup is met at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

The Liberty models are written from a copy of the constraints without the
driving cells, each corner in a run of its own, so that the chip's own drivers
set the input slews and no corner's model takes another's clock to output.
They carry the constraints' 5% derates and the macros' 10% derate. The
models' minimum period on each clock is listed below.

=========  ==========  ==========  ==========  ===========
Model      Clock       SS          TT          FF
=========  ==========  ==========  ==========  ===========
``vmem``   ``clk``     710.8 ps    571.9 ps    491.0 ps
``vmem``   ``hclk``    846.7 ps    571.5 ps    421.6 ps
slice      ``clk``     706.1 ps    568.4 ps    546.3 ps
=========  ==========  ==========  ==========  ===========

These are the models of the base revision's hand-off views (``make
handoff`` on the make signoff run of commit c547169), read at 20 ps of slew
at the clock pin. The SS models meet a 0.714 ns ``clk`` with 3.2 ps to spare
at the top and 7.9 ps in the slice, and the top's a 1.25 ns ``hclk`` with
403.3 ps. The models leave out the constraints'
exceptions that name a ``-through`` or ``-to`` point, which are the bounds on
the crossings between ``clk`` and ``hclk`` inside the block, so they may be
tighter than the block. The chip may instead time the block flat from its
netlist and SPEF, with the slice's netlist and SPEF read for each of the eight
slice instances (``u_slice0`` to ``u_slice7``).

8 Scan
======

``scan_en`` must be 0 in functional operation. In scan shift both clocks run at
100 MHz with ``scan_en`` at 1, and ``scan_en`` is timed like the other scan
ports, within the 4 ns budget of section 7. The block has eleven chains from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 each pass through one slice,
chains 8 and 9 hold the top level's ``clk`` flip-flops and chain 10 its
``hclk`` flip-flops. Their lengths are
listed below.

==========  ===========================================  ==========  ========
Chain       Content                                      Flip-flops  Clock
==========  ===========================================  ==========  ========
0 to 7      chain s through slice s, its chain 0 then 1  7,009 each  ``clk``
8           the top's ``clk`` flip-flops, west part      3,882       ``clk``
9           the top's ``clk`` flip-flops, east part      3,881       ``clk``
10          the top's ``hclk`` flip-flops                83          ``hclk``
==========  ===========================================  ==========  ========

The chains are stitched after the first global placement in the order of the
flip-flops' locations, and the nine flip-flops with an asynchronous reset are
on no chain. The chain order is delivered as one text file per level, written
by the layout flow when it stitches the chains. Each line gives the chain, the
position counted from the scan input (0 is the flip-flop that ``scan_in``
drives) and the flip-flop's instance name as in the gate-level netlist. In the
top's file, chains 0 to 7 each take two positions, one per slice chain, given
as the slice instance and the slice's chain number, and the slice's file lists
that chain's flip-flops.

The scan flip-flops have an inverted output only (QN), and no other cell in a
chain inverts. Each flip-flop therefore stores the inverse of the bit that it
shifts in, and a bit that reaches position p has been inverted p + 1 times.

9 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
top's M9 straps, 1.6 um wide and running from y 0.261 to 322.389 um, as listed
below.

=======  ================================================================  =====
Net      Straps                                                            Count
=======  ================================================================  =====
``VDD``  full height at x 7.416 + 10.8k um (k = 0 to 46)                   47
``VSS``  full height at x 4.816 + 10.8k um (k = 0 to 46)                   47
=======  ================================================================  =====

Positions are the straps' west edges. The block's grid from M9 down to the
slices' feed pads and to its own rails is given in the Denbigh-VMEM
Specification, section 10. The chip's grid must reach every strap from above
and hold it at the supply along its length, because the block's analysis
feeds each strap over its whole shape.

The block draws the power below on the sustained workload test at TT
(0.70 V, 25 C), with each slice, its macros included, at the figure of its own
run.

==========================  =========  ===================
Part                        Power      Current at 0.70 V
==========================  =========  ===================
eight slices                566.0 mW   809 mA
top cells                   53.6 mW    77 mA
block                       619.6 mW   885 mA
==========================  =========  ===================

The macros' share is only what their Liberty states, so these figures are
estimates. The static IR drop of the block may be at most 2% of the supply on
each rail, counted from its M9 straps, of which 1% falls in the slices and 1%
in the top. The chip's own drop from its supplies to the straps comes on top.
The slice reads 0.84% on ``VDD`` and 0.81% on ``VSS``, the top 0.59% and
0.47% with the slices' current, 1.43% and 1.28% together (make signoff run
of commit c547169: slice run 29, top run R34). The late revision reads
the same (run L15).

10 Late-change revision
=======================

The block is delivered in two revisions. The base revision closes to the
budgets of section 7. Once the register file's floorplan is approved, the late
revision makes two changes as an ECO on the routed base:

* Load-data ports 4 to 7 move, in order, to the eastmost 80 um of the north
  edge, with port 7 at the east end.
* The request-port external delays tighten to 55% (393 ps) and the load-data
  output delay to 50% (357 ps).

The clock tree, the flip-flops and the RTL are unchanged, and at most 3% of
each level's instances are added, resized or moved. The late revision is proven
equivalent to the frozen RTL and is judged against the new budgets. Its ECO
(run L15) changed 0.27% of the top's instances (2 gates copied, 1 buffer
removed, 151 cells resized, 1 moved) and none of the slice's, and it meets
every budget, the reset assertion bounds of section 3 among them. From release 1.1 the base revision is built for
both revisions' budgets (Denbigh-VMEM Specification, section 9.5): timed
against the late budgets with ports 4 to 7 at their late pins, before the
ECO, its request inputs meet them with 7.4 ps in hand at SS, the ready
outputs with 38.3 ps and the load-data outputs with 73.0 ps (run R26). Its
sign-off is nevertheless at the base budgets of section 7 and its own pins,
so the chip's timing must assume the budgets of the revision that it
receives. The pin order of the moved ports is given in the
Denbigh-VMEM Interface Specification, section 4.4.

11 Hand-off views
=================

Each revision is delivered as one folder per level, ``vmem`` and
``vmem_slice``, with the views below. Both revisions place the same slice.

=====================  ======================  ===============================================
View                   File                    Content
=====================  ======================  ===============================================
GDS                    ``LEVEL.gds``           full layout, cells and slices merged, the
                                               macros empty
LEF                    ``LEVEL.lef``           abstract with pins, supply straps and a
                                               blockage of each layer that the level uses
                                               (M1 to M5 in the slice, M1 to M9 in the top)
Liberty                ``LEVEL_SS.lib``,       timing models at SS (0.63 V, 100 C), TT
                       ``LEVEL_TT.lib``,       (0.70 V, 25 C) and FF (0.77 V, 0 C)
                       ``LEVEL_FF.lib``
Netlist                ``LEVEL.v``             routed gate-level Verilog
SPEF                   ``LEVEL_SS.spef``,      extracted parasitics of the routed level
                       ``LEVEL_TT.spef``,
                       ``LEVEL_FF.spef``
SDC                    ``sdc/``                the mode files ``func.sdc`` and
                                               ``scan_shift.sdc`` with every file that they
                                               source, in folders named as the project's
Pin placement          ``LEVEL_pins.tsv``      port, direction, edge, layer and position
                                               of every signal pin, in port order
Clock reference        ``LEVEL_clocks.tsv``    mean clock arrival and reference register
                                               at SS and FF
Scan chain order       ``LEVEL_scan_chains``   chain, position and flip-flop of every scan
                       ``.txt``                cell (section 8)
=====================  ======================  ===============================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics and differ only in how a few coupling capacitances
are split. The corners differ in the cells' views alone. The SDC
files take their reference register from a procedure file of the sign-off
installation, which ``common.sdc`` sources, so they can be read only where
that file is installed. The macros have typical Liberty only, and the block's
timing models derate their arcs by 10%. Figures that rest on them are
estimates.

Before delivery the views of each level are held to one another. The LEF's
pins, the Liberty's pins at each corner and the SPEF's ports must equal the
netlist's ports with their directions, the GDS must have the level as its one
top cell with a label on each LEF pin, and every row of the pin table must lie
on its LEF pin, layer and edge. The check does not compare timing arcs with
the layout.

12 Open items
=============

The items below are open, as the make signoff run of commit c547169 reads
them (slice run 29, top run R34) with the late revision L15 on the late ECO
of commit 4d7ee9c. Neither revision is signed off.

====  ==========================================================================
Item  State
====  ==========================================================================
1     Mutant 6 of the top's design check survives: port 5 of the request
      stage kept ready at 64 outstanding loads in a cycle in which another
      port transfers. The block's testbench never reaches that state, so
      the limit of 64 outstanding loads a port (Denbigh-VMEM Interface
      Specification, section 3.5) is not shown by a test in that case.
2     The power goals of release 1.2 (slice 48.0 mW, block 440.0 mW at TT)
      are not worked on yet (section 9).
====  ==========================================================================

The margins are small: SS setup +10.4 ps at the top and +3.7 ps in the
slice, hold +5.9 ps at FF (late revision +5.6 ps), and the top's
port-register skew is 32.1 ps against 35.7 ps.
