.. ============================================================================
.. top_late_budgets.rst : base top rebuilt for the late budgets
.. ============================================================================

========================================================
Top runs R19 to R22: the base rebuilt for the late budgets
========================================================

1 Cause
=======

Release 1.0 signs off the base top (run R18), but the late revision built
on it by ECO misses the 393 ps request-input budget by 26.4 ps at SS on 37
ends (run L7). Sign-off's report of L7 shows every failing end in the
request stage, behind ``req<p>_valid``. A typical path runs from the port
through the transfer AND, the OR of all eight transfers and four more gates
into ``ready_q``, nine to twelve gates in all. The slot clock gates were
clocked 133 to 136 ps before the register to which the port delays refer,
and their enables came straight from the transfer. Nothing in the base flow
held these cones to the late budgets, so the ECO started each of them
60 to 70 ps short (run L1).

2 Changes
=========

The base was rebuilt from synthesis with the changes below. Each run added
the ones marked for it.

===  ==========================================================================
Run  Change
===  ==========================================================================
R19  Request stage RTL: ``req<p>_valid`` enters each cone in its last gate.
     The next ready is worked out ahead for no transfer, a transfer at another
     port and a load at this port, and selected by the port's load transfer
     and the push. The outstanding count selects between ``remaining`` and
     ``remaining + 1``. Each slot side has one clock gate per 22 registers
     (four per side, 64 in all, against 16), each with the full enable.
     Implementation constraints: synthesis and every stage up to the eco
     time the late budgets (request ports 393 ps, load-data outputs 357 ps).
     Clock tree: SLVT buffers, the slices' flavour, in place of LVT.
R20  The push selects last in the next ready, so that a port's own transfer
     passes two gates and needs no hold buffer at the register.
R21  The top's clock gates in LVT before the tree (enable setup 41 to 45 ps
     at SS, against 58 to 66 ps in RVT), three trim sweeps in place of two.
R22  Synthesis reads the implementation constraints in full, at 12 threads.
===  ==========================================================================

Runs R19 to R21 were synthesized without constraints. The late constraints
source the base's from the folder beside them, which synthesis was not
allowed to read, and it warned (SDC-002) and went on with none. Synthesis
now reads that folder and its step fails on any SDC line that it can't run.
Runs R19 to R21 used 8 threads and R22 12, the thread count of
``make signoff``, which therefore rebuilds R22.

3 Results
=========

``make margins-vmem_late`` times each run's final layout against the late
constraints at SS, with the base's pins. The table below gives its worst
setup slack of each port group, with the ends that miss, and the base's own
final stage against the base constraints.

=========================  =============  ============  ============  ============
Figure                     R19            R20           R21           R22
=========================  =============  ============  ============  ============
Request inputs, late       -17.6 ps (13)  -4.1 ps (2)   -3.5 ps (1)   -7.6 ps (1)
Ready outputs, late        +30.8 ps       +26.4 ps      +25.8 ps      +44.0 ps
Load-data outputs, late    +51.0 ps       +59.4 ps      +58.8 ps      +80.2 ps
Ports 4 to 7, late         +29.7 ps       +40.7 ps      +40.1 ps      +35.3 ps
Base setup, final SS       +4.7 ps        +5.1 ps       +5.8 ps       +7.2 ps
Base hold, final FF        +5.4 ps        +5.7 ps       +5.7 ps       +6.1 ps
Skew across the hierarchy  80.0 ps        86.5 ps       86.5 ps       78.2 ps
(after the tree)
=========================  =============  ============  ============  ============

Against run L1 on the base of run R6 (-66.5 ps on 404 ends), the request
inputs gained about 60 ps. In run R19 the worst path ran from
``req7_valid`` through the push's OR gates, two hold buffers (36 ps at SS)
and the final mux into ``ready_q[4]``. The hold buffers served the short path
of the port's own transfer, which entered the last gate. With the push
selecting last (R20) the ready registers gained 20 to 25 ps and no longer
fail. The request stage's registers came out 6 to 17 ps before and 9 to
12 ps after the mean arrival once the tree was built, where release 1.0
had them about 60 ps early.

The one end left in R22 is the enable of a head clock gate of slot 0
(-7.6 ps). The trim gave that gate a slower flavour (RVT, 66 ps of enable
setup) to clock its registers later, and the gate stands about 100 ps
before the reference register, because the tree builder hangs it high
enough to balance its registers. The late revision's ECO takes it on.

Sign-off's slack check on R22 with the late configuration (``-D
revision=vmem``) read the same end at -8.4 ps, the ports 4 to 7 at their
base pins +36.2 ps and hold +5.8 ps, within 1 ps of the flow.

4 The last clock-gate enable
============================

The ECO may not change a gate's flavour, since sign-off's frozen check keeps
the clock tree's masters (run record "Runs L2 to L7: late revision by ECO on
the routed top", section 12), so the base was built again for that gate.

===  ==========================================================================
Run  Change
===  ==========================================================================
R23  The trim never gives a clock gate a slower flavour.
R24  RVT gates are left out of every stage of the top.
R25  The top's gates are taken in LVT once more after the tree is built,
     R23 and R24 taken back.
R26  The slot gates follow the fields: a gate for each third of the write
     data and one for the store bit, tag and address.
===  ==========================================================================

=========================  ============  ============  ============  ============
Figure                     R23           R24           R25           R26
=========================  ============  ============  ============  ============
Request inputs, late       -6.5 ps (1)   ..            -3.4 ps (1)   +7.4 ps (0)
Ready outputs, late        +42.9 ps      ..            +44.0 ps      +38.3 ps
Load-data outputs, late    +79.1 ps      ..            +91.9 ps      +73.0 ps
Ports 4 to 7, late         +34.1 ps      ..            +52.6 ps      +46.7 ps
Base setup, final SS       +4.1 ps       -0.5 ps       +5.9 ps       +11.4 ps
Base hold, final FF        +5.9 ps       ..            +6.0 ps       +8.0 ps
=========================  ============  ============  ============  ============

The gate of R22 came out of the tree builder as ``ICGx2_ASAP7_75t_R`` in
R22 and R23, though it went in as LVT: the builder sizes gates and picks
their flavour. With RVT left out (R24) the tree changed and
the base itself missed by 0.5 ps at SS, so R24 was not taken further. Taken
back to LVT after the tree (R25), the gate's enable setup fell from 66 to
52 ps, but the gate still stood about 90 ps before the reference register:
its 22 registers, the upper third of the write data and two address bits,
were spread wide enough that the builder put a buffer below the gate and
hung the gate that much higher. R26 keeps each gate's registers within one
field, and its request inputs meet the late budget with 7.4 ps in hand
before any ECO, the ready outputs with 38.3 ps and the load-data outputs
with 73.0 ps. Its own setup at SS rose to +11.4 ps and its hold at FF to
+8.0 ps. Sign-off's slack check with the late configuration (``-D
revision=vmem``) read the request inputs at +8.3 ps, the outputs at
+37.5 ps and hold at +8.0 ps, and failed only on the late revision's
pending row, under which nothing failed any more. R26 is the base of
release 1.1.

5 Not met
=========

Runs R22 to R25 missed the target of +5 ps on the request inputs before
any ECO on the one clock-gate enable. Request pins were not regrouped,
since no run showed wires from the spread valid pins among the failing
paths after R20.
