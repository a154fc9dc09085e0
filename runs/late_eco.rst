.. ============================================================================
.. late_eco.rst : late revision of the top by ECO on the routed base
.. ============================================================================

=====================================================
Runs L2 to L7: late revision by ECO on the routed top
=====================================================

1 Start
=======

Runs L3 to L5 are ``make final-vmem_late THREADS=4`` on the routed top of
commit 340b8d6 (``build/vmem/eco/vmem.odb``), whose own sign-off reads SS
setup +6.8 ps and FF hold +7.9 ps, with the late constraints. The slice is
placed as the base built it. The pins stage moved the 260 pins of load-data
ports 4 to 7 to the north edge as in run L2, and only their nets were
routed again.

The first run of the stage on this base, made before L3 and not kept,
took every repair step as it came. Its sizing
took the request inputs from -64.0 ps to -47.3 ps, and its removal of five
hold buffers then left them at -93.0 ps (-92.1 ps at SS in the final
stage), because nothing judged that step.

2 What was read
===============

The router's timer listed the failing ends of the pins stage, from which
every run starts, by register, and the worst twelve request-input paths
were read in full. The table below sums up the four kinds of end that miss,
with the figures of their worst end at SS. Skew is the capture clock's
arrival less that of the register to which the constraints refer the port
delays (``u_west_crossbar.g_port[7].g_entry[1].stored[56]``, at 410 ps).

=============================  ========  =======  ======  =====  =======  ======
End                            Slack ps  Skew ps  Setup   Gates  Buffers  Logic
=============================  ========  =======  ======  =====  =======  ======
Tag counters ``g_tag[p]``      -64.0     -64.8    33.9    10     1        214
Slot clock-gate enables        -61.1     -133.3   33.6    5      3        79
Tag-error flags                -47.2     -59.2    19.2    4      2        196
Write-data slots (hold pads)   -33.3     -57.8    21.1    0      7        0
=============================  ========  =======  ======  =====  =======  ======

Each port path pays the early capture clock out of a 301 ps window (714 ps
less 393 ps of input delay and 20 ps of uncertainty). A slot gate thus
leaves 134 ps from the port to its enable, and a request-stage register
about 200 ps. The counters' paths run through a chain of six AND2 gates
that ``req<p>_valid`` enters at its start, and the port buffers were RVT
cells of 35 to 41 ps.

The tag-error flags were not sized at all in the first run, nor in L3 and
L4. Their ends are also reached from the control slave's registers on the
fabric clock, and the stage took the first path that the timer gave for an
end, which was that group's path at +297 ps. After L3 the flags' cells were
still RVT, with 32 to 45 ps of hold slack, so hold did not limit them.

3 What changed
==============

Every step of the repair stage (``flow/vmem_late/eco.tcl``) is now a trial
that the router takes back, wiring and parasitics included, where the
design's worst or total setup slack gets worse, hold falls under its 5 ps
margin, or the clock network or the register set changes. Each hold-buffer
removal is a trial of its own and stays only where its end gains 1 ps. The
trial commands and the optimizer's options are set in the layout tool's
hook for this stage (see the tool notes).

The steps of run L5 are, in order:

#. The optimizer's setup repair, fenced to the cells and nets of the port
   paths that miss, with the clock network held and registers never
   copied.
#. Cell-by-cell sizing of the ends that still miss (faster flavour or
   stronger drive, up to ten changes an end), each change kept only where
   its end gains 1 ps and neither the design's worst and total slack nor
   its hold margin get worse. An end's slack is the worst over all path
   groups.
#. Removal of hold buffers on ends that still miss.
#. A return of SLVT cells to LVT. The base's netlist is 32.6% SLVT by
   the project's count (limit 32%), so the SLVT cells with 100 ps or more
   of setup slack go back to LVT, same footprint and place, until the
   share is 31.9%.
#. Hold repair of the ends under the margin, taken back if it costs
   setup. No end was under the margin in any run.

Run L3 read each end's slack from the timer's first path, and ran the
optimizer after the buffers in two trials, the second with changes of a
few cells at a time. Run L4 added a sizing pass after the optimizer, and
its second trial opened the five worst paths of each end. All four trials
were taken back, so the layout of L4 equals that of L3 byte for byte
(netlist and SPEF), and the sign-off figures of L3 stand for it. The files
as left rebuild the eco database of L5 unchanged.

4 Before and after
==================

The table below gives the flow's figures for the request inputs at SS and
FF together after each step.

=========  =============================  =============================  ===========
Step       L3                             L5                             Judged
=========  =============================  =============================  ===========
Pin move   -64.0 ps, 146 ends, -3,819 ps  -64.0 ps, 146 ends, -3,819 ps  ..
Optimizer  (after sizing, taken back)     -33.8 ps, 115 ends, -1,626 ps  kept
Sizes      -47.3 ps, 39 ends, -574 ps     -33.8 ps, 37 ends, -569 ps     kept
Buffers    1 removed, 10 taken back       2 removed, 10 taken back       kept
Flavours   588 cells to LVT, no loss      603 cells to LVT, no loss      kept
=========  =============================  =============================  ===========

In L3 the optimizer took the worst end from -47.3 ps to -35.4 ps and the
design's total from -574.0 ps to -633.0 ps, so both trials were taken
back. In L4 the
sizing pass after it ended at -39.7 ps and -600.9 ps, and was taken back
too. The moved load-data ports reach +10.2 ps in both runs (from -42.9 ps
on 28 ends), the other load-data ports +16.1 ps and the ready outputs
+13.5 ps.

The table below gives the final stage's figures and those of sign-off's
slack check (``--only slack,electrical``) of each layout.

===========================  =================  =================
Figure                       L3 (and L4)        L5
===========================  =================  =================
Final, SS setup              -47.9 ps           -37.1 ps
Final, SS total              -692.4 ps          -656.8 ps
Final, FF setup, FF hold     +97.5, +9.6 ps     +96.0, +9.6 ps
Sign-off, SS setup           -44.1 ps, 44 ends  -35.9 ps, 41 ends
Sign-off, sum of misses      -641.9 ps          -554.5 ps
Sign-off, hold               +7.9 ps            +8.0 ps
Sign-off, electrical         13 of 13           13 of 13
===========================  =================  =================

5 Count
=======

The count of ``make count-vmem_late`` is below, against each level's routed
stage of the base.

=====  =====  =======  ===================  =====  =========  ======
Run    Added  Removed  Resized              Moved  Instances  Share
=====  =====  =======  ===================  =====  =========  ======
L3     0      1        930 (782 flavour)    0      57,981     1.61%
L5     0      2        981 (814 flavour)    2      57,981     1.70%
=====  =====  =======  ===================  =====  =========  ======

The slice is unchanged (0 of 28,912). The late final netlist of L5 is 31.9%
SLVT by the project's count (57,971 cells). No clock buffer or gate and no
register changed, which the stage checks after every trial and at its end
(813 clock cells, 815 clock nets, 7,855 registers).

6 What limits the request inputs
================================

The worst ends of L5 at SS in the router's timer are listed below.

====================================  ========  =======  =====  =======  =====
End                                   Slack ps  Skew ps  Gates  Buffers  Logic
====================================  ========  =======  =====  =======  =====
Slot 7 head gate enable               -35.4     -133.3   5      3        75
Slot 0 head gate enable               -34.3     -136.5   3      3        65
``g_tag[0].count``                    -33.3     -60.1    10     1        194
``ready_q``                           -26.5     -64.4    6      3        139
``g_tag[7].count``                    -21.4     -58.7    10     1        187
====================================  ========  =======  =====  =======  =====

The slot gates' paths are SLVT throughout and take 169 ps from the port to
the enable against the 134 ps that the early gate clock leaves. The
counters' paths take 10 to 12 gates of SLVT logic after the port buffer.
The early clocks at the slot gates and the request stage's registers
cost 59 to 141 ps of each path's window, and the clock tree is frozen for
the ECO. The counters' valid input enters their AND chain at its start,
and the optimizer's rebuilding of logic inside the fence did not move it
to the end. Sizing, the optimizer's buffering and moves, and hold-buffer
removal found no further gain within the fence, and the count (1.70%) did
not limit them. Gate cloning and swaps of like pins were not tried.

7 Failed or unchecked
=====================

* SS setup of the late revision misses by 35.9 ps in sign-off on 41 of
  21,739 ends (554.5 ps in all), at worst from ``req7_valid`` to the slot 7
  head gate's enable. It is listed in ``signoff/pending``. The slack
  check's other 41 items and the electrical check's 13 passed.
* The judge was seen to act on real steps (the optimizer in L3 and L4, 10
  buffer removals in each run) and on steps made by hand on the pins
  stage. A resized clock buffer was taken back for the change of the clock
  network, and RVT cells on the worst counter path (-64.0 to -90.4 ps) for
  the loss of setup, while a faster port buffer (-64.0 to -62.3 ps) was
  kept. The stage stopped with an error when its hook folder lacked the
  trial commands.
* The same first-path reading of an end's slack is in the base's
  faster-flavour pass, which was not changed here. The base is also 32.6%
  SLVT by the project's count, over its 32% limit.
* No whole sign-off run of the late top was made, so DRC, LVS, IR, the
  equivalence proof and the frozen checks were not run on L3 to L5.

8 Run L2 on the routed top of run R6
====================================

Run L2 was made before the base's changes of commit 340b8d6 and is kept
as it was recorded.

8.1 What changed
----------------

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

8.2 Count
---------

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

8.3 Slack before and after
--------------------------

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

8.4 Router and checks
---------------------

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

8.5 Failed or unchecked
-----------------------

* The request inputs miss the 393 ps budget at SS by up to 59.1 ps on 91
  ends in sign-off (48 in the flow), listed in ``signoff/pending``. They are
  the enables of the slot clock gates, whose tree leaves come about 60 ps
  before the request stage's registers, and the outstanding counters, tag
  counters, tag-error flags and ready registers, 10 to 12 gates behind
  ``req<p>_valid``. Sizing found no further change that gains a picosecond
  on them, and the hold buffers left on them have too little FF hold slack,
  or more than one load, to be taken out. The clock gates' tree is frozen
  for the ECO. Cloned gates and swaps of like pins, which the frozen logic
  allows, were not tried, so this run does not show that the ECO cannot
  close these ends.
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


9 Run L6 on the routed top of run R18
=====================================

L6 is the late revision that ``make signoff THREADS=12 LATE_THREADS=4``
built and signed off on a clean clone of commit 1328478, from the routed
top of run R18 (the base that signs off), with the stages and settings of
runs L3 to L5.

9.1 Steps
---------

The pins stage moved the 260 pins of load-data ports 4 to 7 and held the
other 1,071 ports in place. The eco stage held the 714 clock cells, 716
clock nets and 7,855 registers, opened 5,735 cells and 5,361 nets to
repair, and read the steps below at SS and FF together.

=====================  ===========  ===========  =========================
Step                   Worst        TNS          Kept
=====================  ===========  ===========  =========================
after the pin move     -58.2 ps     -7,508.6 ps  -
optimizer              -25.2 ps     -486.9 ps    yes
sizes (49 cells)       -25.2 ps     -411.2 ps    yes
buffers (2 removed)    -25.2 ps     -405.2 ps    yes
=====================  ===========  ===========  =========================

It then put 862 SLVT cells with 100 ps or more back to LVT; the share stayed
at 33.82%, over the 32% that the base keeps, and none had 200 ps. No hold
path was under the margin. 226 cells were added and 3,162 nets routed
again. Its final stage read -25.2 ps at SS and +99.5 ps at FF.

9.2 Sign-off
------------

Sign-off's verdict on L6 is SIGNOFF OPEN: 28 checks passed, frozen
(logic, clock tree, outline, pins and pin order, 0 changes each),
equivalence, rtl, DRC (337 windows, 0 violations), LVS, routing, IR (0.63%
and 0.94%), clocks (port registers 24.3 ps) and power among them, and slack
is open under the row of ``signoff/pending``: SS setup -25.2 ps on 33
request-input ends, TT +57.2 ps, FF +100.2 ps, hold +5.9 ps. The project's
own proof passed (54 s). The ECO count failed (below), and so did the flow
gate's setup row (-25.2 ps at SS), which has no pending row of its own
because the late top keeps the base's name and a row there would cover the
base's gate too.

==========  =====  =======  =======  =====  ===============  ======
Level       Added  Removed  Resized  Moved  Instances        Share
==========  =====  =======  =======  =====  ===============  ======
vmem_slice  0      0        0        0      28,900           0.00%
vmem        228    2        2,972    229    59,567           5.76%
==========  =====  =======  =======  =====  ===============  ======

Of the 2,972 resized cells, 1,617 changed only their flavour.

9.3 Failed or unchecked
-----------------------

* The request inputs miss the 393 ps budget at SS by 25.2 ps on 33 ends
  (0.36 ns in all), from -54.8 ps on the base of run R15: the ready
  registers, outstanding and tag counters and the slots' clock-gate enables
  behind ``req<p>_valid`` of six ports (16 ends from port 0). What made the miss smaller
  than on R15's base was not read. The clock tree is frozen for the ECO.
  The run tried the optimizer, sizing, hold-buffer removal and the return
  of SLVT cells to LVT. It tried no cloned gates or swaps of like pins,
  which the frozen logic allows (section 11). Listed in
  ``signoff/pending``.
* The ECO changed 5.76% of the top's instances against 3%, and the count
  check fails. Its optimizer step took the request inputs from -58.2 to
  -25.2 ps with 2,972 resized cells; the steps take no budget of changes.
  No attempt was made to bound them. Listed in ``signoff/pending``.
* The late revision's SLVT share is 33.82% by the ECO's own count, over the
  32% that the specification sets. The ECO's flavour steps take back only
  cells with 100 ps or more of slack, and the base's recovery at the trim
  (cells that keep 20 ps) is not run in the ECO, whose count limit of 3%
  every flavour change draws on. No check of the late revision judges the
  share, so it fails nothing; it is listed here and in the README.



10 Run L7: a budget of changes
==============================

L7 is the late revision that ``make signoff THREADS=12 LATE_THREADS=4``
built on a clean clone of commit 802a5fe, from the routed top of run R18,
which that run rebuilt with the same figures. A build of the same stage in
the working tree, made first, gave the same log line for line.

10.1 What changed
-----------------

Run L6's ECO changed 5.76% of the top's instances against the 3% that the
late change allows. Its log shows where they came from: the optimizer
repairs every port path under its 20 ps margin and resized 2,371 cells
(974 in flavour only) and added 224 buffers; it also slid 229 cells by
one to three sites. Its return of 862 SLVT cells to LVT then counted as
862 more resized cells.

The stage (``flow/vmem_late/eco.tcl``) now has a give-back step after the
buffer step. The moved cells go back to their places first. Then each
resized cell, those whose paths have the most slack first, takes back its
master and place, and each added buffer is taken out, one trial at a time.
A change stays taken back where the design's worst and total setup slack
get no worse, hold keeps its margin, and the paths through the cell and
through the drivers of its inputs keep 5 ps, or what they had if that was
less. The flavour step's return of SLVT cells to LVT draws on a budget of
2.5% of the top's instances, and the stage prints its own count after each
step. The other steps are those of L6.

10.2 Steps
----------

The flow's figures for the request inputs at SS and FF together are below.

==============  ===========  ===========  ===========================================
Step            Worst        TNS          Count after the step
==============  ===========  ===========  ===========================================
pin move        -58.2 ps     -7,508.6 ps  ..
optimizer       -25.2 ps     -486.9 ps    ..
sizes (49)      -25.2 ps     -411.2 ps    ..
buffers (2)     -25.2 ps     -405.2 ps    228 added, 2,550 resized, 229 moved: 5.05%
give-back       -24.8 ps     -388.9 ps    78 added, 639 resized, 0 moved: 1.21%
flavours (67)   -24.8 ps     -388.9 ps    SLVT share 31.90%
legalized       ..           ..           78 added, 703 resized, 0 moved: 1.31%
==============  ===========  ===========  ===========================================

The give-back step put 229 cells back in place, took back 1,911 sizes and
150 buffers, and kept 717 changes. The ready outputs went from +38.7 ps to
+12.1 ps and the moved load-data outputs from +20.6 ps to +4.2 ps in the
flow, each above the 5 ps floor or where it was. 786 nets were routed again
(0 violations). The final stage read -26.5 ps at SS (TNS -391.0 ps) and
+102.1 ps at FF, hold +10.3 ps at SS and +5.9 ps at FF.

10.3 Sign-off and count
-----------------------

``make count-vmem_late`` passed: the slice 0 of 28,900 instances, the top
78 added, 2 removed, 703 resized (412 in flavour only), 0 moved, 783 of
59,567 instances (1.31%).

The make signoff run's sign-off of the late revision was killed by the
out-of-memory killer during its run, while the top's sign-off, the flat
timing sessions and a release run of the slice shared the machine. It was
run again alone with the same command (``signoff run
signoff/vmem_late.toml --record --out build/signoff/vmem_late``, 8 jobs
instead of 4) in the same clone once make signoff had ended.

Its verdict is SIGNOFF OPEN: 29 checks passed, frozen (logic, clock tree,
outline, pins and pin order, 0 changes each), equivalence, rtl, DRC (337
windows, 0 violations), LVS, routing, IR (0.63% and 0.94%), clocks (port
registers 24.2 ps at SS) and power (619.2 mW) among them, and slack is open
under its row of ``signoff/pending``: SS setup -26.4 ps on 37 of 21,731
ends (0.372 ns in all), at worst from ``req0_valid`` to
``u_request_stage.ready_q[0]``; TT +57.6 ps, FF +102.9 ps; hold +10.4 ps at
SS and +5.9 ps at FF. The moved load-data outputs read +4.4 ps at SS
(``ld6_data[7]``). The project's own proof passed (52 s), and so did the
ECO count; the flow gate's setup row failed at -26.5 ps, as in L6. The
project's SLVT script, run by hand on the late final netlist, read 31.9% of
59,635 cells.

10.4 Failed or unchecked
------------------------

* The request inputs miss the 393 ps budget at SS by 26.4 ps on 37 ends,
  1.2 ps and 4 ends more than in L6, whose ECO changed 5.76% of the top.
  The give-back step keeps each failing end's slack in the stage's own
  timer (worst and total slack may not get worse), and the ends lost their
  1.2 ps in the detailed route of the 786 touched nets (-24.8 ps in the
  stage, -26.5 ps in the final stage). Listed in ``signoff/pending``.
* The floor of 5 ps lets a passing path keep less than the optimizer had
  given it: the moved load-data outputs went from +20.6 ps to +4.4 ps in
  sign-off and the ready outputs from +38.7 ps to +12.1 ps in the flow.
* The give-back step judges sizes and buffers one at a time, worst slack
  last; no other order was tried, and no change was made with the 1.69% of
  the instances that the budget leaves.
* The late revision's SLVT share is not judged by ``make signoff``.
* L7 tried the steps of L6 with the give-back step and the flavour budget.
  It cloned no gate, swapped no like pins and had no move step of its own
  (section 11).


11 Steps tried
==============

The steps that runs L1 to L7 took on the request inputs are listed below,
with the miss that sign-off's slack check read at SS after each run. Run L1
is recorded in "Run L1: margins of the base for the late change".

====  ===============  ==============================================  =========================
Run   Base             Steps                                           Request inputs at SS
====  ===============  ==============================================  =========================
L1    top of run R6    none, the base timed against the late budgets   -65.7 ps on 393 ends
L2    top of run R6    optimizer in two trials (not kept), cell        -59.1 ps on 91 ends
                       sizing, hold-buffer removal, the optimizer's
                       move pass within the fence
L3    commit 340b8d6   sizing, hold-buffer removal, optimizer in two   -44.1 ps on 44 ends
                       trials (taken back), SLVT cells to LVT
L4    commit 340b8d6   the steps of L3 with a sizing pass after the    layout equal to L3
                       optimizer, the second trial over the five
                       worst paths of each end (all taken back)
L5    commit 340b8d6   optimizer fenced to the failing paths, sizing,  -35.9 ps on 41 ends
                       hold-buffer removal, SLVT cells to LVT, hold
                       repair
L6    top of run R18   the steps of L5                                 -25.2 ps on 33 ends
L7    top of run R18   the steps of L6, give-back, flavour budget      -26.4 ps on 37 ends
====  ===============  ==============================================  =========================

Sign-off's frozen check keeps the clock tree's cells and places, and allows
sizes, buffers, inverter pairs, cloned gates and swaps of like pins in the
logic. No run cloned a gate or swapped like pins, and none had a move step
of its own. The optimizer's move pass within the fence changed nothing on
the failing ends in L2, and the 229 cells that the optimizer slid in L6
were put back by the give-back step of L7. The runs therefore show that
sizing, buffering, the optimizer, the give-back step and the return of
flavours leave the request inputs short. They do not show that closing
them needs a change that the ECO may not make. Run L1 was not repeated on
the top of run R18, which release 1.0 signs off.

12 Runs L8 to L10: new steps, and the rebuilt base
==================================================

The stage gained three steps that the frozen logic allows, each run as a
judged trial on the ends under 5 ps: swaps of like input pins, found from
each cell's Liberty function, so that the late signal takes the faster pin;
copies of a gate beside it, which take the late path's load off the gate;
and moves of a cell towards its late load. The give-back step now stops
once the count is under 2%, and takes no path below 20 ps, the base's own
repair margin.

====  ===============  ================================  ========================  ==========
Run   Base             Steps                             Request inputs at SS      Count
====  ===============  ================================  ========================  ==========
L8    top of run R18   the steps of L7, swaps, copies,   -19.9 ps on 31 ends       2.46%
                       moves, new give-back              (sign-off)
L9    top of run R22   the steps of L7                   -7.7 ps on 1 end (final)  0.00%
L10   top of run R22   the steps of L8                   -6.3 ps on 1 end (final)  0.19%
L11   top of run R26   the steps of L8                   +11.4 ps (final)          0.46%
====  ===============  ================================  ========================  ==========

On the base of release 1.0 (L8) the copies gained most, 5 ps of worst
slack and 100 ps of total negative slack, the swaps 27 ps of total
negative slack, and no move was kept. The stage's timer stretches a moved
cell's routed wires by the distance moved, so a move cannot show a gain
before its nets are routed again. L8's SLVT share came out at 32.8%, over
the limit, because the 20 ps floor keeps more of the optimizer's SLVT
cells. The copies and swaps were not yet judged by the frozen and
equivalence checks there.

On the rebuilt base of run R22 one end is left, the enable of a head
clock gate of slot 0. Its gate is an RVT cell (66 ps of enable setup) that
the tree builder sized from LVT and hung high in the tree above a buffer of
its own. A trial on a copy of L10's layout, with that gate in LVT and
nothing else changed, failed sign-off's frozen check:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 130 s
           fail clock_tree: 1 changes: u_request_stage.g_slot[0].g_gate[2].u_head_gate.u_icg
                (was ICGx2_ASAP7_75t_R on clkbuf_leaf_9_clk.Y at 9.936 98.82 MX,
                 is ICGx2_ASAP7_75t_L on clkbuf_leaf_9_clk.Y at 9.936 98.82 MX)

The clock tree's cells keep their masters as well as their places, so the
ECO may not change a gate's flavour, and the base was built again for that
gate (run record "Top runs R19 to R22: the base rebuilt for the late
budgets", section 4).

On the top of run R26 the moved pins left every request input with 5.4 ps
or more before the ECO, and its size step took the worst to +14.4 ps. The
give-back step stopped at once, with 0.46% of the instances changed (one
buffer removed, 268 cells resized, 257 of them in flavour alone). Swaps,
copies and moves found no end under their margin. The final stage read SS
setup +11.35 ps, hold +8.02 ps at FF and +26.77 ps at SS, and the SLVT
share is 30.8% of 59,050 cells. The ECO stage took about 3 minutes.

The make signoff run of commit 63932b9 (release 1.1) built L11 again from
a clean clone with the same steps and counts, and sign-off judged it:
SIGNOFF PASS with 30 checks, frozen among them with no change in logic,
clock tree, outline, pins or pin order beyond the moved ports. Its slack
check read SS setup +11.5 ps over every end, the request inputs among them,
+37.1 ps on the outputs, and hold +8.0 ps at FF. Sign-off's own figures
count 1 removed, 268 resized and 8 moved cells, and 849 rerouted nets; the
project's count script counts a resized cell once, whether it moved or
not, and found no cell that moved at its own size. Either way the changes
stay under 0.5% of the top's instances.

13 Runs L12 to L15: copies, and the step for the reset paths
=============================================================

Runs L12 to L15 add the reset assertion bounds of the moved ports and the
ready outputs (run record "Reset assertion to the ports"). L12 and L13
changed no cell by swap or move; L13, on the top of run R34, copied two
gates (an AO221 that drives a head clock gate's enable, and a buffer of the
load-port synchronizer's output), and sign-off's frozen and equivalence
checks passed on it, as on L14 and L15 with the same copies. No run so far has kept
a pin swap.

L14 adds a step after the hold repair for the reset paths to the moved
ports, which the steps above cannot mend because they keep cells on held
nets and port buffers: it takes out a buffer that lies off the way between
its driver and its one load, and moves a port buffer that lies more than
150 um from its late pin, with its gate, to the nearest reach of the
trunk's wire. In L14 it took out one buffer and moved the gate and port
buffer of ``ld4_valid``; ``ld4_valid`` to ``ld7_valid`` then meet their
bound by 18.6 ps or more at SS. The step is not judged by the stage's
timer, which would read the moved cells' wires stretched, but by the final
stage's timing and sign-off.

The project's count of L14 is 2 added, 1 removed, 154 resized (129 of them
in flavour only) and 1 moved, 158 of the top's 58,438 instances (0.27%);
sign-off's frozen check counts 19 moved, as it counts a resized cell that
moved under both, and 658 rerouted nets, with no
change in logic, clock tree, outline, pins or pin order beyond the moved
ports. The final stage read SS setup -2.5 ps on ``req0_ready`` alone
(section "Late runs L13 and L14" of the reset assertion record), hold
+4.9 ps at FF; sign-off's slack check read hold +5.6 ps at FF.

In L14 the size step had given port 2's request gate, a load of the
request-port synchronizer's south trunk, a stronger drive; the trunk, which
the base holds, was routed again, and ``req0_ready`` lost 2.9 ps to -2.5 ps
while the stage's timer read it 5.7 ps inside the bound. From L15 the size
step, like the edits, keeps the drive of a cell on a held net and lets it
take a faster flavour only. L15, on the top of run R34, meets
every end of the late budgets at SS (+0.56 ps, ``req0_ready``), with hold
+5.6 ps at FF in sign-off. The project's count is 2 added, 1 removed, 151
resized (129 in flavour only) and 1 moved, 155 of 58,438 instances
(0.27%); sign-off's frozen check counts 17 moved and 643 rerouted nets,
with no change in logic, clock tree, outline, pins or pin order beyond the
moved ports.
