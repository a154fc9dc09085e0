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
file to the east. Its ports and their behaviour are given in the Denbigh-VMEM
Interface Specification. The outline is fixed at RTL freeze, and the pin
positions below are those of the routed block.

2 Clocks
========

The block takes two clocks, which need no phase relation to each other.

=========  ===========  =========  ============  ======================================
Clock      Frequency    Period     Scan shift    Use
=========  ===========  =========  ============  ======================================
``clk``    1.40 GHz     0.714 ns   100 MHz       request and load-data ports, all storage
``hclk``   800 MHz      1.25 ns    100 MHz       AHB-Lite slave
=========  ===========  =========  ============  ======================================

The block's own budget includes 20 ps of setup and 8 ps of hold uncertainty on
each clock. Both clocks must run while a reset is held, because all but 9 of
the block's flip-flops reset synchronously.

3 Resets
========

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, may be asserted at any time without reference to a clock, and are
released inside the block through its own synchronizers. Each must be held low
for at least 16 ``clk`` cycles and at least 8 ``hclk`` cycles. At the
functional clock frequencies a low time of 12.5 ns meets both.

The two resets may be asserted alone or together, in traffic or during a
register transfer, with the outcomes given in the Denbigh-VMEM Interface
Specification, section 8. At power-up both must be held for the minimum
length. After ``rst_n`` rises, ``req<p>_ready`` rises at the earliest in the
cycle after the third rising ``clk`` edge at which ``rst_n`` is high. Register
transfers whose address phase is at least 8 ``hclk`` cycles after the rise
complete with OKAY.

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
generators that keep the requests of one cycle on distinct banks, such as the
vector patterns of the Denbigh-VMEM Interface Specification, section 3.4, never
meet this.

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

The pins are placed on the edges below. Port 0 of the request and load-data
ports is at the south end of its edge.

==============================  ======  ===============================================
Pins                            Edge    Placement
==============================  ======  ===============================================
``req<p>_*``                    west    in port order from the south
AHB-Lite, ``rst_n``,            west    north of the request ports
``hresetn``
``ld<p>_*``                     east    in port order from the south, ports 4 to 7
                                        in the northernmost 80 um
``clk``                         north   at the middle of the edge
``hclk``, ``scan_*``            north   west half
supplies                        face    M9 straps over the whole block
==============================  ======  ===============================================

Signals route to M7 inside the block, and M8 and M9 carry power only. The
block's static IR drop stays within 2% of the supply from its M9 straps inward,
1% in the slices and 1% in the top level.

7 Timing at the boundary
========================

The block meets the external delays below. Each is the part of the clock period
that the logic outside the block may use. The timing models assume that every
port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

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

8 Scan
======

``scan_en`` must be 0 in functional operation. In scan shift both clocks run at
100 MHz with ``scan_en`` at 1. The block has eleven chains from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 7 each pass through one slice, chains 8 and 9
hold the top level's ``clk`` flip-flops and chain 10 its ``hclk`` flip-flops.

9 Late-change revision
======================

The block is delivered in two revisions. The base revision closes to the
budgets of section 7. Once the register file's floorplan is approved, the late
revision makes two changes as an ECO on the routed base:

* Load-data ports 4 to 7 move, in order, to the eastmost 80 um of the north
  edge, with port 7 at the east end.
* The request-port external delays tighten to 55% (393 ps) and the load-data
  output delay to 50% (357 ps).

The clock tree, the flip-flops and the RTL are unchanged, and at most 3% of
each level's instances are added, resized or moved. The late revision is
proven equivalent to the frozen RTL and signs off at the new budgets. The base
revision already meets them, so the chip's timing can assume either.

10 Hand-off views
=================

Each revision is delivered with the views below.

=====================  =========================================================
View                   Content
=====================  =========================================================
GDS                    full layout, slices and macros merged
LEF                    abstract with pins, obstructions and supply straps
Pin placement          pin positions and layers as placed
Liberty                timing models at SS (0.63 V, 100 C) and at FF
Netlist                gate-level Verilog of the top and the slice
SPEF                   extracted parasitics of the top and the slice
SDC                    constraints for ``func`` and ``scan_shift``
=====================  =========================================================

The macros have typical Liberty only, and the block's timing models derate
their arcs by 10%. Figures that rest on them are estimates.
