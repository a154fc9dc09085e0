.. ============================================================================
.. flow_signoff_agreement.rst : flow timing against sign-off, scan enable timed
.. ============================================================================

===========================================================
Slice run 27, top runs A1 and A2: flow timing and scan_en
===========================================================

1 Cause
=======

The final stage of run 26 read the slice's SS setup at -16.0 ps on the path
from ``u_bank3.grant`` to ``rt_data[218]``, where sign-off passed at +6.9 ps
on the same layout. The capture side of that path differs as follows (flow
first, sign-off second, times in ps).

.. code-block:: text

   853.42 ^ u_bank1.word_register[2].rest[24]$_DFF_P_/CLK   early arrival, 0.95 derate
     4.99   clock reconvergence pessimism
   338.41   data required time                  -16.01 slack

   879.0  ^ slot_data[392]$_DFF_P_/CLK                      late arrival, 1.05 derate
     0.0    clock reconvergence pessimism
   359.0    data required time                   +8.0 slack

Three differences add up to the 24 ps.

* Sign-off's timer counts an output delay from the late clock arrival at its
  reference register for setup, and from the early one for hold, with no
  reconvergence credit. The router's timer times the reference like a
  capturing register: early arrival for setup plus the credit for the clock
  path that it shares with the launching register. At SS that reads 165 ps
  against 139 + 5 ps, about 21 ps short. Input delays are counted alike by
  both timers. With the early arrival the flow now reads the slice's output
  hold (``rt_next_valid[2]``, run 27) at +87.0 ps against sign-off's +87.9 ps.
* The router's extraction gives 9% more capacitance than sign-off's from the
  same rules at the slice (6% at the top), which made the data path 3.2 ps
  slower here. With the reference mended, these parasitics still read the
  slice's worst path, into a memory's write data, at +1.6 ps. At the top it
  is the whole difference of 10 ps: with sign-off's parasitics the router's
  timer read -147.45 ps against sign-off's -147.0 ps.
* The clock-arrival procedure, run inside the router, counts the memories'
  clock pins among the registers, which sign-off leaves out. The mean moves
  by 0.06 ps and the chosen register changes, which is worth 1.5 ps of the
  reference's late arrival on this layout.

2 Fix
=====

The flow now reads its constraints through its own wrapper behind the clock
tree (``flow/common.tcl``). It picks the reference register as sign-off does,
at the slow corner for setup and at the fast corner for hold, keeps that pin
on input delays, and sets each output delay against the ideal clock edge,
less the reference's late (setup) or early (hold) arrival. Because those
numbers are fixed as the file is read, the clock-tree and route stages read
their constraints again once the tree's wires are estimated. The final stage
extracts with OpenROAD, as sign-off does, and falls back on the router's
extraction. The eco stage keeps the router's extraction, which reads heavier
and so leaves some margin.

On the layouts of run 26 and R6 the final stage then reads the figures
below, against those of the sign-off runs of the same layouts.

=====  ======================  ===========  ===========  ===========
Level  Item                    Flow before  Flow after   Sign-off
=====  ======================  ===========  ===========  ===========
slice  setup, func, SS         -16.0 ps     +7.0 ps      +6.9 ps
slice  hold, func, SS          +12.9 ps     +13.5 ps     +13.5 ps
slice  setup, func, FF         +44.5 ps     +47.5 ps     +48.2 ps
slice  hold, func, FF          +4.6 ps      +5.0 ps      +5.7 ps
top    setup, func, SS         -156.9 ps    -147.5 ps    -147.0 ps
top    hold, func, SS          +33.4 ps     +33.2 ps     +33.3 ps
top    setup, func, FF         +145.2 ps    +155.4 ps    +155.4 ps
top    hold, func, FF          +5.4 ps      +3.9 ps      +4.5 ps
=====  ======================  ===========  ===========  ===========

On the slice the final stage's SPEF now equals sign-off's in every net's
resistance and capacitance. The remaining differences of up to 0.7 ps come
from the reference register, which the two timers pick among near ties.

3 Scan enable in the shift mode
===============================

Both levels held ``scan_en`` at 1 by case analysis in ``scan_shift``, so its
tree to every scan flip-flop and clock gate was never timed, and the
functional mode holds it at 0. The shift constraints now leave it free with
the scan ports' budget of 40% of 10 ns. The top's clock-tree stage takes the
functional case analysis off before each mode's file is read, since the
shift file no longer replaces it. The slice's timing model is now written
with case analysis off, so it checks ``scan_en`` (190 to 285 ps of setup and
up to 49 ps of hold at SS in run 27), and the top times its scan-enable
wires into the slices in the shift mode.

No capture mode was added. The shift mode now times the scan-enable tree
and both inputs of every flip-flop at 10 ns, and the functional mode times
the capture paths at speed with ``scan_en`` at 0. Sign-off's ``sdc``,
``constrained`` and ``exceptions`` checks pass on the slice with the new
shift file (20, 19 and 3 items). The slice's one exception is now the
functional mode's case analysis, and ``scan_en`` keeps no single value across
the modes, as the ``constrained`` check asks of an inserted enable.

4 Rebuild
=========

Both levels were rebuilt from synthesis at 3 threads (run 27 of the slice, A1
of the top, 10 and 21 minutes). A1's sign-off read four pins of long spine
nets up to 40 ps over the 320 ps slew limit, which the flow's final report
showed as well. The top's eco stage now gives nets over their slew limit a
repair of their own before the scan-enable tree. A2 is A1 with that eco
stage. The figures below are the flow's final stage and sign-off's slack
check of each layout (worst of setup and output setup, hold and output
hold).

Slice run 27 is listed below.

==========  ======  ===========  ===========  ===========  ===========
Mode        Corner  Setup, flow  Setup,       Hold, flow   Hold,
                                 sign-off                  sign-off
==========  ======  ===========  ===========  ===========  ===========
func        SS      +0.4 ps      +1.4 ps      +12.5 ps     +11.7 ps
func        TT      ..           +33.2 ps     ..           +7.5 ps
func        FF      +47.4 ps     +46.8 ps     +5.4 ps      +4.8 ps
scan_shift  SS      ..           +5,602 ps    ..           +11.7 ps
scan_shift  TT      ..           +5,710 ps    ..           +7.5 ps
scan_shift  FF      ..           +5,761 ps    ..           +4.8 ps
==========  ======  ===========  ===========  ===========  ===========

The worst setup path at SS is ``u_bank3.rt_next_valid`` to
``rt_next_valid[3]``, and in the shift mode it runs from ``scan_en`` to a
clock gate's test enable. The slice's SS margin fell from +6.9 ps (run 26) to
+1.4 ps, because the repair stages now aim the output paths at sign-off's
zero and no longer at a reading 15 to 25 ps short. Electrical passes (13
items).

Top run A2 is listed below.

==========  ======  ===========  ===========  ===========  ===========
Mode        Corner  Setup, flow  Setup,       Hold, flow   Hold,
                                 sign-off                  sign-off
==========  ======  ===========  ===========  ===========  ===========
func        SS      -143.7 ps    -143.3 ps    +26.7 ps     +26.8 ps
func        TT      ..           +30.9 ps     ..           +14.5 ps
func        FF      +129.9 ps    +130.0 ps    +5.5 ps      +5.5 ps
scan_shift  SS      ..           +280.5 ps    ..           +26.8 ps
scan_shift  TT      ..           +492.7 ps    ..           +14.5 ps
scan_shift  FF      ..           +554.1 ps    ..           +5.5 ps
==========  ======  ===========  ===========  ===========  ===========

A1 read -144.5 ps against sign-off's -144.4 ps at SS and +124.7 ps at FF
with both, and failed electrical on four pins (``rebuffer9987/A`` at 360 ps).
A2 passes electrical (13 items). SS setup stays open, on the broadcast
register's paths to ``u_slice7`` as in R6, with 3,994 of 21,739 ends short.
In the shift mode the router's timer times ``scan_en`` at 7,928 ends of A2,
all eight slice pins among them, with +3,730 ps of setup and +87 ps of hold
at SS. The flow gates of both levels pass their 13 checks, with the top's SS
setup shown open under its pending row.

5 Pending rows
==============

The top's slack row named the whole check for a reason that holds for SS
setup only, and is now ``vmem:slack:setup/func/SS`` with A2's figure. The
flat hold row is split into its four items, with the figures of the run that
measured them. The flow gate's own rows (``flow/LEVEL/CHECK/ITEM``) must now
name one item and begin with their figure and tolerance, such as ``-16.0 ps
(within 3 ps)``. The gate fails a covered check whose figure has moved past
that tolerance, and a row under which nothing fails. The slice's row goes,
since its final setup passes. The gate was run on these inputs.

====================================================  ==========================================
Input                                                 Gate
====================================================  ==========================================
present pending list, run 27 and A2                   13 passed, the top's SS setup open
the slice's former row, without figure                fails: no figure and tolerance
that row as ``-16.0 ps (within 3 ps)``                fails: nothing fails under it
a row ``flow/vmem_slice/slack/*``                     fails: names no single item
SS setup report edited to -20.0 ps, row at -16.0 ps   fails: the figure has moved past it
the same report, row at -18.5 ps (within 3 ps)        open, 13 passed
====================================================  ==========================================

6 Not checked
=============

In a session of two corners, setup at FF and hold at SS on output paths are
read with the other corner's reference arrival, so the clock-tree, route and
eco stages see those two checks 50 to 170 ps off. Only the final stage, one
corner a session, reads them as sign-off does. The slice's flow still frees
``scan_en`` in the functional mode, so that shift paths get hold repair, and
its final report includes those paths at the functional period. Sign-off ran
only slack and electrical on the rebuilt layouts, and ``sdc``,
``constrained`` and ``exceptions`` on the slice's layout of run 26 with the
new shift constraints. Every other check, the top's constraint checks, the
flat timing across both levels and the IR drop were not run on the rebuilt
layouts.
