.. ============================================================================
.. reset_assertion.rst : reset assertion timed to the ports, runs R27 to R34
.. ============================================================================

==================================================================
Reset assertion to the ports: top runs R27 to R34, late L12 to L15
==================================================================

1 Cause
=======

``req<p>_ready``, ``ld<p>_valid``, ``hreadyout`` and ``hresp`` are gated by
reset synchronizers that the reset clears at once. A receiver sees them low
at the second clock edge after the reset falls only if the reset reaches the
port through the synchronizer's clear arc within the period less the port's
output budget. The timer follows clear arcs only when
``sta_preset_clear_arcs_enabled`` is set, and no constraint, stage or
sign-off setting set it, so these paths were timed nowhere and the hand-off
Liberty carried no arc from either reset.

The functional constraints now set the variable. The one-period bounds of
``rst_n`` and ``hresetn`` then end at the gated ports less their output
budgets: 428 ps to ``ld<p>_valid`` and 393 ps to ``req<p>_ready`` in the
base revision, 357 ps and 321 ps in the late one, and 750 ps from
``hresetn``. The flow moves its output delays by the reference register's
late arrival once the tree is built, which would have lengthened each such
bound by the same amount, so it sets these bounds again to the outputs less
that arrival.

The flat timing session gained one row for each gated port group. On the
constraints of release 1.1 (commit 8928f06) all four rows failed with no
path to any port, as below, and on the new ones each row gives its worst
path.

::

  flat/vmem/func/SS/reset/ld*_valid   no path to 8 of 8 ports, ld0_valid first   FAIL
  flat/vmem/func/SS/reset/req*_ready  no path to 8 of 8 ports, req0_ready first  FAIL
  flat/vmem/func/SS/reset/hreadyout   no path to 1 of 1 ports, hreadyout first   FAIL
  flat/vmem/func/SS/reset/hresp       no path to 1 of 1 ports, hresp first       FAIL

2 Runs
======

Run R27 is release 1.1's layout flow with the new constraints read from
placement on, at 12 threads. It met the base bounds and missed the late
ones by 60.3 ps (``ld7_valid``) and 15.7 ps (``req0_ready``). Its ``rst_n``
pin stood on the west edge, about 750 um of wire from ``ld0_valid``, and the
last 200 um to the load-port synchronizer had no repeater, because the
synchronizer had been legalized 54 um away from its place. Each later run
added the changes below to the one before it.

===  ==========================================================================
Run  Change
===  ==========================================================================
R28  ``rst_n`` on the north edge at x 190 um. The request-port and load-port
     synchronizers halfway along their ports, each reached by its own evenly
     spaced repeaters at most 100 um apart, and kept where they were first
     legalized. The gate and port buffer of each gated port beside its pin.
R29  The pin's buffer is a BUFx12f beside the pin and drives only the first
     repeater of each wire, and a third wire reaches the core synchronizer
     and the reset pipeline's first stage. In R28 repair had put up to three
     buffers between the pin's buffer and the wires, 60 ps on
     ``req7_ready``.
R30  The synchronizer's output inverters stand beside it, and its gates hang
     on a north and a south trunk, each a BUFx16f beside the synchronizer.
     In R29 the gates hung on chains of three buffers (73 ps for 93 um).
R31  A copy of each port gate drives the core's own loads (``released`` and
     the transfer logic), so that the gate drives its port buffer alone.
R32  R31 with the port gates at their strongest drive and kept from repair:
     -156.6 ps at placement, with repair unable to buffer around the held
     nets. Stopped.
R33  R31 with the port gates at their strongest SLVT drive, left to repair,
     BUFx12f port buffers, and the load-port synchronizer 22 um further
     north (y 232 um).
R34  R33 with the foot strap across the die and a last slew pass in the
     repair stage (section 5); the reset wires, trunks and gates as in R33.
===  ==========================================================================

R27, R28 and R34 ran at 12 threads, R29 at 8, R30 and R33 at 3 and R31
and R32 at 4. The flow gives the same layout at any thread count: R31's placement
and clock tree were rebuilt at 12 threads by a make signoff run that was
then stopped, with equal figures.

3 Results
=========

The worst slack of each gated port group at SS is listed below, from a
timing session of each run's final layout with the top's constraints of each
revision, the slices by their models. ``hreadyout`` and ``hresp`` kept more
than 450 ps in every run. The last column is the worst setup slack of the
base in the flow's final timing.

=====  ==============  ==============  ==============  ==============  =============
Run    ld, base        req, base       ld, late        req, late       Base setup
=====  ==============  ==============  ==============  ==============  =============
R27    +10.7 ps        +56.3 ps        -60.3 ps        -15.7 ps        +2.2 ps
R28    +40.7 ps        +27.5 ps        -30.3 ps        -44.5 ps        +3.9 ps
R29    +38.8 ps        +59.8 ps        -32.2 ps        -12.2 ps        -22.1 ps
R30    +50.1 ps        +56.8 ps        -20.9 ps        -15.2 ps        -20.7 ps
R31    +52.1 ps        +74.0 ps        -18.9 ps        +2.0 ps         +1.0 ps
R33    +67.9 ps        +71.4 ps        -3.1 ps         -0.6 ps         +5.5 ps
R34    +79.3 ps        +72.4 ps        +8.3 ps         +0.4 ps         +10.2 ps
=====  ==============  ==============  ==============  ==============  =============

R27's figures come from the flat timing session of both levels, the
others' from the top with the slices' models. R29's base missed on a path
from slice 6 to slice 2 (-22.1 ps), and R30's on a path from ``rst_n``
through the load-port gate into ``release_q`` (-20.7 ps), a register input
that the one-period bound also reaches. Both runs were left there.

The path to the latest port of R27 and R33 at SS, with the late bound, is
broken down below.

==================================  ===================  ===================
Part of the path                    R27, ``ld7_valid``   R33, ``ld4_valid``
==================================  ===================  ===================
pin and its buffer                  24.2 ps              26.5 ps
repeaters to the synchronizer       175.6 ps (655 um)    92.8 ps (about 400 um)
clear arc, RESETN to QN             79.5 ps              86.3 ps
output inverters                    24.8 ps              30.3 ps
to the gate, gate                   50.9 ps              73.5 ps
gate to the port                    62.3 ps              50.7 ps
total                               417.3 ps             360.1 ps
==================================  ===================  ===================

4 Sign-off of commit bc30b11
============================

``make signoff THREADS=12`` ran once on a clean clone of commit bc30b11,
beside the locked files, with an empty build folder and an empty HOME. It
rebuilt slice run 29 with release 1.1's figures and the top of R33 with the
figures of its own run. Its late ECO stopped at the pin swap step, which
tried to move a port gate's pin off the load-port trunk, a net that the base
keeps from repair (ODB-0372). A trial on R33's base then stopped at the
placement check, because the sizing step had grown an inverter of the
request-port synchronizer into its fixed neighbour (DPL-0033). Commit
945c7d6 keeps the ECO's swap, copy and move steps off such cells and the
size of every cell that the base fixes in place. The clone was brought to
that commit, which changes the late ECO and the pending rows alone, and
``make signoff-late THREADS=8`` rebuilt the late revision L12 on the same
build while the own checks ran. The whole run took 1 h 37 min to the own
checks' end, and the machine's memory in use peaked at 41.25 GiB.

==============  ==============================================================
Level           Result
==============  ==============================================================
slice, run 29   SIGNOFF OPEN, 27 checks passed; open: goals (power 70.8 mW
                against release 1.2's 48.0 mW)
top, run R33    SIGNOFF FAIL, 25 passed; failed: ir (VSS 1.23%), electrical
                (``load_slew52317/A`` 0.336 ns at SS); open: goals, levels.
                Slack 42 of 42 items: setup +5.4 ps at SS, hold +5.4 ps at
                FF, reset assertion to the ports +67.9 ps
late, run L12   SIGNOFF FAIL, 25 passed; failed: slack; open: ir,
                electrical, goals, levels. ECO 0.31% of the top's instances
                (3 removed, 174 resized), frozen 0 changes, SLVT 30.0%
own checks      flat timing 102 rows, clock skew 126, clock slew 6, SLVT 2,
                bench 6, none failed; IR 6 rows, the VSS sum failed (2.045%)
==============  ==============================================================

The late revision's slack check failed on four port paths, as below, and
on its pending row, which named the item ``setup/func/SS`` where sign-off
files port paths under ``output_setup``.

::

  fail output_setup/func/SS: -0.027501 ns (at least 0), rst_n to ld4_valid;
       4 of 573 endpoints miss, by 0.05227 ns in all

With ports 4 to 7 at their late pins on the north edge, each path runs on
from the port buffer, which stands beside the base pin in the east strip,
to the late pin. At their base pins the same paths missed the late bound by
3.1 ps at most before the ECO (R33), and the ECO, which may resize the gates
and port buffers but not the reset wires and trunks, brought the request
ports and load-data ports 0 to 3 within it. Rows for the late reset paths,
the top's VSS drop and slew, and the VSS sum stand in ``signoff/pending``
from commit 241872b. The late revision's flow gate, run again with them,
passed 13 rows with the reset paths open (-27.54 ps), and sign-off's slack
check of the late revision, run again alone, reads them as open.

5 Run R34: the VSS drop and the slew
====================================

The worst VSS nodes of R33 lay in the spine's north rows under slice 6 and
in the channel between slices 6 and 7, where the broadcast bus's buffers
hang up to 6 um of M5 from the spine's top VSS strap; the foot strap now
runs across the die (run record ``top_power_grid``, section "Top run R34").
The slew of R33 was on a 36 um wire between two BUFx3 of slice 2's return
bus, which the repair stage's second round had rerouted after its slew
pass. The stage now repairs, after the trim, the nets within 5% of the
limit on the trimmed extraction, which is the final layout's, and routes
again only what that touches: in R34 one net, one cell added and three
nets rerouted. The flow's final stage and sign-off read no slew over the
limit at any corner.

6 Late runs L13 to L15
======================

L13 is the late ECO of commit c547169 on R34, built by the make signoff run
of that commit (8 threads). Its slack check missed on four ends at SS:
``ld4_valid`` -35.5 ps, ``ld5_valid`` -7.3 ps, ``ld6_valid`` -2.6 ps and
``req0_ready`` -1.2 ps, 46.7 ps in all. The path to ``ld4_valid`` had
two parts that no step of the ECO could change. The port buffer stood beside
the base pin at (507.1, 192.8) um and drove 197 um of wire to the late pin
at x 440.4 um on the north edge, and a buffer that the base's repair had
put between the load-port synchronizer's output inverter and its north
trunk stood 28 um south of both. The ECO's steps keep every cell on a net
that the base holds and every port buffer, and their timer, on the routed
wires, sees a moved cell's wires stretched, never shortened.

Commit 685c3aa gives the ECO a step after its hold repair for each moved
port whose worst path starts at a port and misses the edit margin. A
buffer on that path whose one load lies at least 10 um nearer the buffer's
driver than the buffer is taken out, its load joined to its input's net.
Where the port buffer lies more than 150 um from its late pin, it and its
gate move to the point nearest the pin of the box around the loads of the
gate's driver, the trunk, whose wire already reaches there. A first trial
moved the gates of ``ld4_valid`` to ``ld6_valid`` alike: ``ld4_valid``
gained 17 ps, but the trunk's wire to the three gates at its far end cost
``ld5_valid`` to ``ld7_valid`` 3 to 13 ps each, so only port buffers with
a long wire move. L14 is that ECO on R34, built and signed off by ``make
signoff-late`` on the make signoff build after the clone was brought to
commit 962588d.

==================================  ===================  ===================
Part of the path to ``ld4_valid``   L13                  L14
==================================  ===================  ===================
pin to the synchronizer's output    205.8 ps             205.8 ps
output inverters                    29.8 ps              29.7 ps
buffer before the trunk             25.0 ps              taken out
trunk                               26.2 ps              24.8 ps
trunk's wire and the gate           19.0 ps              34.0 ps
port buffer                         22.4 ps              28.3 ps
wire to the late pin                64.4 ps              15.7 ps
total                               392.5 ps             338.4 ps
==================================  ===================  ===================

In L14 ``ld4_valid`` to ``ld7_valid`` meet the late bound by 18.6, 19.9,
23.0 and 29.4 ps at SS. ``req0_ready`` misses its late bound by 2.5 ps. On
R34 before the ECO the same path meets that bound by 0.4 ps; in the final
layout its trunk, the request-port synchronizer's south trunk, carries
2.7 fF more, from the ECO's stronger gate for ``req2_ready`` (NOR2x1 to
NOR2x2) and the wires routed again, and the trunk's 111 um of wire to port
0's gate take 23.8 ps. The ECO's own timing, on the router's extraction,
read that end 5.7 ps inside the bound, so no step took it up; before its
first step it read the same path on R34 at +6.6 ps, where the final
stage's extraction reads +0.4 ps. On the final
wires a stronger port buffer reads worse (BUFx12f -3.9 ps) and the gate
back at NOR2x1 for ``req2_ready`` gives ``req0_ready`` -1.3 ps and
``req2_ready`` 4.4 ps less.

Commit 99014ff keeps the drive of every cell on a net that the base holds
in the ECO's size step, as its swap, copy and move steps already did; such
a cell may take a faster flavour only, which keeps its footprint and pins.
L15 is the ECO of that commit on R34, built and signed off like L14 after
the clone was brought to commit 4d7ee9c. Its size step resized 151 cells,
and the gates on the request-port trunks kept their drives. Every end of
the late revision meets its bound at SS: ``req0_ready`` by 0.56 ps,
``req2_ready`` by 9.6 ps and ``ld4_valid`` to ``ld7_valid`` by 18.6 ps or
more.

7 Sign-off of commit c547169
============================

``make signoff THREADS=12`` ran once on a clean clone of commit c547169,
beside the locked files, with an empty build folder. It rebuilt slice run
29 with release 1.1's figures, the top of R34 with the figures of its own
run, and the late revision L13 with the figures of its trial. The whole run
took 1 h 57 min, and the machine's memory in use peaked at 36.44 GiB. The
clone was then brought to commit 962588d, which changes the late ECO, the
pending rows and the layout picture alone, and ``make signoff-late
THREADS=8`` rebuilt the late revision L14 on the same build and signed it
off, with its count, flow gate, SLVT share and equivalence. The clone was
then brought to commit 4d7ee9c, which changes the late ECO, the pending
rows and documents alone, and ``make signoff-late THREADS=8`` rebuilt and
signed off L15 in the same way.

==============  ==============================================================
Level           Result
==============  ==============================================================
slice, run 29   SIGNOFF OPEN, 27 checks passed; open: goals (power 70.8 mW
                against release 1.2's 48.0 mW)
top, run R34    SIGNOFF OPEN, 27 passed; open: goals (power 619.6 mW against
                440.0 mW), levels (the slice's OPEN). Slack 42 of 42 items:
                setup +10.4 ps at SS, hold +5.9 ps at FF; ir VDD 0.59%, VSS
                0.47%; electrical 13 of 13
late, run L13   SIGNOFF OPEN, 27 passed; open: slack (-35.5 ps on four
                ends, 46.7 ps in all), goals, levels. ECO 0.27% of the top's
                instances (2 added, 154 resized), frozen and equiv passed
late, run L14   SIGNOFF OPEN, 27 passed; open: slack (``req0_ready``
                -2.5 ps, the one end), goals, levels. ECO 0.27% (2 added, 1
                removed, 154 resized, 1 moved), frozen and equiv passed,
                SLVT 31.2%; the flow gate passed 13 rows with the end open,
                and the own proof of the final netlist passed
late, run L15   SIGNOFF OPEN, 28 passed; open: goals, levels. Slack 42 of
                42 items: setup +0.56 ps at SS (``req0_ready``), hold
                +5.6 ps at FF. ECO 0.27% (2 added, 1 removed, 151 resized,
                1 moved), frozen and equiv passed, SLVT 31.2%; the flow
                gate passed 13 rows, and the own proof of the final
                netlist passed
own checks      flat timing 102 rows, clock skew 126, clock slew 6, SLVT 2,
                IR 6 (sums 1.43% VDD, 1.28% VSS), bench 6; none failed
==============  ==============================================================

The flat timing session reads the base's reset assertion at SS as +79.3 ps
on ``ld<p>_valid`` and +72.4 ps on ``req<p>_ready``, and the skew across
the hierarchy 98.0 ps at SS, 77.1 ps at TT and 67.5 ps at FF. ``make
handoff`` on the same build and ``make handoff REVISION=late`` on L14 and
again on L15 passed 20 rows each; the top's Liberty models carry arcs from both resets to the 18
gated outputs.

8 Open
======

Every reset assertion bound of both revisions is met at SS (R34 and L15),
after six layouts of the reset wires (R28 to R33), the base of R34 and two
changes of the late ECO. The late revision's ``req0_ready`` keeps 0.56 ps,
and the ECO's own timing, on the router's extraction, reads that path some
6 ps better than the final stage's extraction and sign-off (section 6), so
an ECO that changes cells near the request-port trunks can lose it again
unseen. The one-period bound also reaches register inputs behind the clear
arcs, which no rule of the interface asks for; R30 missed its base timing
on one of them.
