.. ============================================================================
.. late_margins.rst : base top timed against the late budgets
.. ============================================================================

===============================================
Run L1: margins of the base for the late change
===============================================

1 What was read
===============

The late change tightens the request-port delays to 393 ps and the load-data
output delay to 357 ps, and moves the pins of load-data ports 4 to 7 to the
east end of the north edge. Before any ECO, the final layout of top run R6
was timed against the late constraints (``constraints/vmem_late``) with its
own extraction, one corner a session (``make margins-vmem_late``). The same
layout was also run through sign-off's slack check with the late
configuration (``signoff run signoff/vmem_late.toml --only slack -D
revision=vmem``). The planned pin positions are those of the late pins stage,
which places pins only and leaves every cell where run R6 put it.

2 Slack of the port groups
==========================

The table below gives the worst setup slack of each port group, with the
number of ends that miss. The flow's figures come from the router's timer,
and the sign-off figures from the per-end slacks of sign-off's timing run.

=====================  ======  ==========================  ==========================
Port group             Corner  Flow                        Sign-off
=====================  ======  ==========================  ==========================
request inputs         SS      -66.5 ps, 404 of 1,418      -65.7 ps, 393 of 1,416
ready outputs          SS      +21.6 ps                    +40.5 ps
load data, ports 0-3   SS      +0.2 ps                     +58.5 ps
load data, ports 4-7   SS      -44.3 ps, 48 of 260         +2.2 ps
request inputs         FF      +90.9 ps                    +89.0 ps
ready outputs          FF      +113.2 ps                   +138.9 ps
load data, ports 0-3   FF      +168.7 ps                   +186.4 ps
load data, ports 4-7   FF      +133.1 ps                   +145.2 ps
=====================  ======  ==========================  ==========================

The request inputs miss by the 72 ps that the budget takes away, on 404 ends.
Read on the pins stage of run L2, whose request paths are those of R6, 194
of them are head slots and 87 skid slots of the request stage, where the
base's hold repair left up to four buffers in series. The rest are the
ports' outstanding counters, tag counters, tag-error flags, ready registers and the
enables of the slot clock gates, which sit 10 to 12 gates behind
``req<p>_valid`` and ``req<p>_store``. The worst path reads as below.

.. code-block:: text

   req2_store (in)                        845.13
   input239/Y (BUFx2_ASAP7_75t_SL)        875.97
   hold42052/Y (BUFx2_ASAP7_75t_R)        932.32
   ...                                    (8 gates)
   u_request_stage.g_limit[2].outstanding[6]$_SDFF_PP0_/D   1111.26
   data required time                     1044.72
   slack (VIOLATED)                        -66.54

Sign-off reads the output groups 19 to 58 ps better than the router's timer,
which takes the early arrival of the output delay's reference register and
the clock reconvergence credit of that register. Every hold and every FF
figure stays positive. The design as a whole reads -147 ps at SS in sign-off
(4,054 of 21,739 ends miss, against 3,662 at the base budgets), which is the
broadcast register's miss of the base with the request ends added.

3 Distances to the north edge
=============================

The load-data registers of ports 4 to 7 stand along the east strip from
y = 173 um (port 4) to the north strip (port 7), not in the northernmost
80 um where their pins stood. The table below gives the distance along x and
y from each register to its pin on the east edge and to its planned pin on
the north edge, in um.

====  ====  ================  ================  ==================
Port  Pins  East pin, mean    North pin, mean   North pin, largest
====  ====  ================  ================  ==================
4     65    82.4              196.1             204.0
5     65    44.3              131.5             162.1
6     65    17.8              61.3              87.6
7     65    43.3              28.6              67.1
====  ====  ================  ================  ==================

4 What the ECO needs
====================

* The request ports need 66 ps on about 400 ends in the request stage's
  input cones. Sizing and faster flavours can pay for part of it. The
  head and skid slots can drop hold buffers where FF hold has room (20 to
  100 ps on the ends that miss), and the clock-gate enables and counters
  are logic-bound.
* The moved ports need their port buffers to drive up to 120 um more wire.
  Port 4 loses most, and port 7 gains, since its registers already stand in
  the north strip.
* The clock tree stays as built, so no register moves toward the new pins.
* The router's timer is pessimistic on output paths by 19 to 58 ps, so the
  ECO's target at the outputs is met with room in sign-off.

5 Unchecked
===========

The distances are along x and y, not routed lengths. Only setup of the four
port groups was read in the flow, and sign-off's figures were grouped by the
start or end of each end's worst path, so an end whose worst path starts at
a register is counted with that register.
