.. ============================================================================
.. late_eco.rst : late revision of the top by ECO on the routed base
.. ============================================================================

=======================================================
Run L2: late revision, ECO on the routed top of run R6
=======================================================

1 What changed
==============

Run L2 is ``make final-vmem_late`` on the routed top of run R6
(``build/vmem/eco/vmem.odb``), with the late constraints. The base's slice
is placed unchanged. Make was given ``-o`` for the slice's views and GDS,
because a comment in the slice's settings changed after run R6 and would
otherwise have rebuilt both levels from synthesis first.

The pins stage moved the 260 pins of load-data ports 4 to 7 to
x = 440.5 to 495.2 um on the north edge (M5, and M7 for port 6), port 4
westmost, on the base's 2-track spacing. Every other pin kept its shapes,
which the stage checks. Only the 260 port nets lost their wires, and the
router closed them with 0 violations in 12 s. Total wire grew from
1,598,331 to 1,615,481 um.

The table below gives the routed length of each moved port's net, from its
port buffer to the pin, in um.

====  ===============  ====  =======
Port  Distance before  Mean  Longest
====  ===============  ====  =======
4     70.4             202   224
5     60.7             160   203
6     48.1             99    174
7     42.3             38    85
====  ===============  ====  =======

The repair stage ran in the order of sizes, buffers and hold. The optimizer
weighs every step against the whole design's worst slack, which the base's
broadcast paths hold at -157 ps, so it changed nothing on the port paths in
a first trial, and made them worse (51 to 81 ends) once it was let close
the ends within its reach. The stage therefore sizes the port paths cell by
cell: each end that misses takes the faster flavour or stronger drive of
one cell of its worst path that gains the most, until it meets or nothing
gains a picosecond, and a change stays only where the design's total
negative slack does not grow and hold keeps its 5 ps margin. It then takes
out hold buffers of the base on ends that still miss where FF hold has room.
No cell was moved other than by legalization, and no hold repair was
needed. The clock network (810 cells, 812 nets) and the 7,855 registers were
checked unchanged by the stage.

2 Count
=======

The count of ``make count-vmem_late`` is below, against each level's routed
stage of the base. A cell that also moved counts once, as resized.

==========  =====  =======  =======  =====  ===============  ======
Level       Added  Removed  Resized  Moved  Instances        Share
==========  =====  =======  =======  =====  ===============  ======
vmem_slice  0      0        0        0      28,912           0.00%
vmem        0      6        583      0      63,132           0.93%
==========  =====  =======  =======  =====  ===============  ======

Of the 583 resized cells, 426 changed only their flavour. The limit is 3%.
The check fails on a final DEF with 2,000 cells moved by one site (3.17%)
and on one cut inside its component list.

3 Slack before and after
========================

The table below gives the flow's figures at SS and FF together, after the
pins stage and after each repair step.

=====================  ====================  =====================  =====================
Port group             After the pin move    After sizes            After buffers
=====================  ====================  =====================  =====================
request inputs         -66.3 ps, 400 ends    -61.1 ps, 51 ends      -61.1 ps, 48 ends
ready outputs          +3.2 ps               +3.2 ps                +3.2 ps
load data, ports 0-3   -0.2 ps, 1 end        +2.4 ps                +2.4 ps
load data, ports 4-7   -77.3 ps, 99 ends     +0.4 ps                +0.4 ps
=====================  ====================  =====================  =====================

Sign-off's slack check was run on the final layout of L2 (``--only`` with the
timing, logic and frozen checks). The table below compares its per-end
slacks at SS with those of the base layout against the same limits (run L1).

=====================  ==========================  ==========================
Port group             Base, late limits (L1)      Late revision (L2)
=====================  ==========================  ==========================
request inputs         -65.7 ps, 393 of 1,416      -59.1 ps, 91 of 1,413
ready outputs          +40.5 ps                    +38.0 ps
load data, ports 0-3   +58.5 ps                    +60.7 ps
load data, ports 4-7   +2.2 ps                     +43.5 ps
other ends             -147.0 ps, 3,661 ends       -146.7 ps, 3,654 ends
=====================  ==========================  ==========================

SS hold reads +25.3 ps in sign-off. At FF, setup reads +80.8 ps at worst
and hold +3.5 ps (the base read +4.5 ps). The moved ports close with 43.5 ps in
hand in sign-off where the flow read 0.4 ps, because the router's timer
takes the early arrival of the output delay's reference register.

4 Router and checks
===================

Both routes ended with 0 violations. The flow gate (``make
check-flow-vmem_late``) passed 13 checks. Its SS setup check is open under the
base's pending row, because the revision keeps the design's name. FF hold
reads +4.8 ps and SS hold +25.6 ps in the final stage.

Sign-off's ``equiv``, ``rtl``, ``structure`` and ``frozen`` checks passed, the last
with ``logic``, ``clock_tree``, ``outline``, ``pins`` and ``pin_order`` kept
and the 260 moved pins listed as the exception. The project's own proof
(``make equivalence-vmem_late``) proved the final netlist
``build/vmem_late/final/vmem.v`` equal to the RTL in 104 s, with exit status
0.

5 Failed or unchecked
=====================

* The request inputs miss the 393 ps budget at SS by up to 59.1 ps on 91
  ends in sign-off (48 in the flow), listed in ``signoff/pending``. They are
  the enables of the slot clock gates, whose tree leaves come about 60 ps
  before the request stage's registers, and the outstanding counters, tag
  counters, tag-error flags and ready registers, 10 to 12 gates behind
  ``req<p>_valid``. Sizing found no further change that gains a picosecond
  on them, and the hold buffers left on them have too little FF hold slack,
  or more than one load, to be taken out. Closing them needs a change of logic or of the clock gates' tree, which
  the ECO may not make.
* The base's own SS miss (-147 ps, the broadcast register's paths) remains,
  as the ECO leaves those paths alone.
* No move step was scripted. The optimizer's move pass, tried within the
  repair fence, changed nothing on the ends that miss.
* Sign-off's slack check failed only on setup in func mode at SS (3,745 of
  21,739 ends miss, -146.7 ps at worst on the broadcast register's paths),
  and passed its other 41 items. Its electrical check passed all 13 items.
  The sdc, constrained, exceptions and clocks checks had not returned when
  this record was written. No whole sign-off run
  of the late top was made, so DRC, LVS, IR, power, placement, routing and
  the function group were not run on it.
