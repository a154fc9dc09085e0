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

4 Not met
=========

The target of +5 ps on the request inputs before any ECO is not met: R22
misses it on one clock-gate enable by 12.6 ps. Request pins were not
regrouped, since no run showed wires from the spread valid pins among the
failing paths after R20.
