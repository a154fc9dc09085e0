.. ============================================================================
.. reset_assertion.rst : reset assertion timed to the ports, runs R27 to R33
.. ============================================================================

===================================================
Reset assertion to the ports: top runs R27 to R33
===================================================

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
===  ==========================================================================

R27 and R28 ran at 12 threads, R29 at 8, R30 and R33 at 3 and R31 and R32
at 4. The flow gives the same layout at any thread count: R31's placement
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

4 Sign-off
==========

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

5 Open
======

The late revision's reset assertion to ``ld4_valid`` to ``ld7_valid`` stays
open after six layouts of the reset wires (R28 to R33) and the late ECO.
Meeting it needs the four port buffers nearer their late pins, which the
base cannot place without moving them away from their base pins, or a
buffer stage that the frozen late ECO does not add on these paths. The
Denbigh-VMEM Interface Specification, section 8.2, gives the edges at which
the late revision's outputs are low. The top's VSS drop of 1.23% and the
slew of one pin were not looked into further. The one-period bound also
reaches register inputs behind the clear arcs, which no rule of the
interface asks for; R30 missed its base timing on one of them.
