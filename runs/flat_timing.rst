.. ============================================================================
.. flat_timing.rst : flat timing and clock skew on the sign-off views of R6
.. ============================================================================

=====================================================
Flat timing and clock skew across both levels (draft)
=====================================================

1 What was read
===============

The flat timing and clock skew checks were run on the views that
``make signoff`` of commit 603826a exported (run 26 of the slice, R6 of the
top): both levels' ``final.v`` and the SS, TT and FF parasitics of sign-off's
own extraction. Each session reads the top's netlist with the eight slice
copies flat and each copy's SPEF by path, in ``func`` and ``scan_shift`` at
SS, TT and FF, in OpenROAD's ``sta``. The FF session of ``func`` ran alone
on two threads, and the others on one thread each, two at a time.
With the pending list that goes with this record, ``make flat-timing`` prints 90 rows,
five of them open and none failed, and ``make clock-skew`` prints 126 rows,
none failed.

2 Port reference
================

The constraints count every port delay from the register nearest the mean
clock arrival. In the flat session that choice was made among all 63,927
registers of both levels and fell on a slice flop
(``u_slice5/u_queue2.entry_register[8].stored[64]`` at SS,
``u_slice4/u_bank0.word_register[2].rest[4]`` at FF). The slices hold seven
eighths of the registers, so that mean lies 24 ps (FF) to 47 ps (SS) ahead
of the mean of the top's own registers. The top's sign-off reads the slices
as macros, so its mean and reference come from the top's 7,855 registers
alone. The request-port inputs were therefore timed against an earlier
clock in the flat session, which gave the hold misses of the earlier
reading.

The flat script now cuts the constraints' register list to the top's own
registers before the constraints are read, and a row names the reference
registers and fails if any of them lies in a slice. At every corner the
session picks exactly the reference registers of sign-off's effective
constraints (``u_request_stage.g_slot[3].head_slot[52]`` and
``u_control_slave.hrdata[23]`` at SS, ``u_load_data_registers.g_port[0].data_q[34]``
and ``u_control_slave.cross_wdata[16]`` at FF). The table below compares the
flat hold figures.

=====================  ==================  ==================  ================
Figure                 Before              After               Top's sign-off
=====================  ==================  ==================  ================
Hold at FF, func       -18.3 ps            +4.5 ps             +4.5 ps
Hold at SS, func       -2.5 ps             +27.0 ps            ..
Hold at TT, func       not timed           +15.6 ps            ..
THS at FF, func        -1,803.9 ps         0 ps                ..
Setup at SS, func      -147.5 ps           -147.5 ps           -147.0 ps
=====================  ==================  ==================  ================

3 Every endpoint
================

Each of the 134,458 endpoints of the flat design is read by its own slack,
over every check that ends there. The table gives the ends below +10 ps and
below 0 ps of each session. Nine ends have no setup constraint (an unloaded
full-adder output and the eight return buffers' ``wclk`` pins), and twenty
have no hold constraint. These are the same nine, the asynchronous resets of
the reset synchronizers and of the reset pipeline, and the crossing's two
flag synchronizers, whose hold the constraints cut. Each session lists
them.

==========  ======  ====================  ====================  ==========
Mode        Corner  Setup below +10 / 0   Hold below +10 / 0    WNS ps
==========  ======  ====================  ====================  ==========
func        SS      4,062 / 3,618         0 / 0                 -147.5
func        TT      0 / 0                 0 / 0                 +44.8
func        FF      0 / 0                 280 / 0               +150.5
scan_shift  SS      0 / 0                 0 / 0                 +263.2
scan_shift  TT      0 / 0                 0 / 0                 +468.8
scan_shift  FF      0 / 0                 280 / 0               +508.0
==========  ======  ====================  ====================  ==========

The worst hold ends at FF are request-port inputs into the request stage
at +4.5 ps in both modes, as in the top's sign-off.

4 Paths across a slice's edge
=============================

Every register-to-register path that crosses a slice's edge is sorted into
three kinds: from a top register into a slice, from a slice into a top
register, and from one slice through the top back into a slice (the bank
candidates, the half crossbar's round robin and ``rt_grant``, and the scan
chain joins between a slice's two segments). Clock gate enables count as
ends. The table gives the worst setup and hold slack of each kind in
``func``.

==================  ======  ==========  ==========  ==========
Kind                Check   SS          TT          FF
==================  ======  ==========  ==========  ==========
Top to slice        setup   -147.5 ps   +44.8 ps    +155.2 ps
Slice to top        setup   -84.7 ps    +95.6 ps    +184.3 ps
Slice to slice      setup   -70.5 ps    +138.1 ps   +251.5 ps
Top to slice        hold    +144.1 ps   +90.0 ps    +58.8 ps
Slice to top        hold    +56.0 ps    +38.9 ps    +29.3 ps
Slice to slice      hold    +227.9 ps   +150.1 ps   +106.2 ps
==================  ======  ==========  ==========  ==========

The worst paths of each kind are listed below.

* Top to slice, setup: ``u_broadcast_register.g_slot[2].data_q[23]`` to
  ``u_slice7/slot_data[151]``, the broadcast register's paths that are
  already open for SS setup.
* Slice to top, setup: ``u_slice0/u_return.ld_data[39]`` to
  ``u_load_data_registers.g_port[0].data_q[39]``, the return register of
  slice 0 to the load-data registers at the east edge.
* Slice to slice, setup: ``u_slice2/u_bank0.word_register[0].port[0]`` to
  ``u_slice2/u_bank0.grant``, a bank candidate through the half crossbar's
  round robin back into the grant register.
* Hold, every kind: ``u_broadcast_register.bc_valid[4]`` to
  ``u_slice0/arrive[20]``, ``u_slice0/u_bank3.deq_pulse`` to
  ``u_launch_unit.dequeue_sample[24]``, and the scan join of slice 7.

Hold passes at every crossing. Setup at SS misses on all three kinds, so the
SS setup item covers the return and grant paths as well as the broadcast
register's. In ``scan_shift`` the same paths are the worst of each kind,
with at least 9,138 ps of setup and the hold figures of ``func``.

5 Slice input hold minimum
==========================

The slice's constraints give every registered input, ``rt_grant`` and
``rst`` a minimum input delay of 20 ps, from the kit's fastest clock to
output alone (21 ps at FF with the early derate). That figure assumes that
the launching register of the top is clocked no earlier than the slice's
own registers. The flat sessions read, for every hold end from a top
register into a slice, the launch register's early clock arrival against
the capture register's late one. The least differences are listed below.

======  ==========  ==========================================================
Corner  Offset      Launch and capture clock pins
======  ==========  ==========================================================
SS      -46.0 ps    ``u_reset_pipeline.slice_running[6]`` 371.6 ps,
                    ``u_slice6/u_queue2.fill[16]`` 417.6 ps
TT      -47.5 ps    the same pair, 280.6 and 328.1 ps
FF      -50.7 ps    the same pair, 229.9 and 280.7 ps
======  ==========  ==========================================================

The input minimum that covers these is the clock to output less the
offset, 21 - 50.7 = -29.7 ps at FF, which is rounded down to -31 ps so that
the 1 ps of the present figure stays as margin. The slice's own check
already times the capture register's late clock against an input counted
from its reference register's early clock. Taking the offset against the
capture register's late arrival therefore charges the slice's own
early-to-late spread twice, and the value is conservative. Paths from one
slice through the top into another read an offset of -63.2 ps at SS, but
they pass the slice's output stage and the crossbar's round robin, which
the clock to output does not count.

The proposed change to the slice's functional constraints is given below.
It is not applied, because the slice's hold repair would then pad input
registers that the flat sessions show with at least +58.8 ps of hold at FF.

::

  # Each of these inputs leaves a register of the top, whose clock can reach
  # it up to 51 ps ahead of the slice register that captures it (reset
  # pipeline to slice 6, early launch against late capture at FF). Less the
  # kit's fastest clock to output of 21 ps, the slice counts on -31 ps.
  set_input_delay {*}$core -min -31 $registered_inputs
  set_input_delay {*}$core -max 500 $registered_inputs
  set_input_delay {*}$core -min -31 $grant_inputs
  set_input_delay {*}$core -max 600 $grant_inputs
  set_input_delay {*}$core -min -31 $reset_input
  set_input_delay {*}$core -max 357 $reset_input

6 Clock skew
============

The skew check now runs in both modes at SS, TT and FF. It counts every
register clock pin of both levels: the top's
7,770 ``clk`` registers (the 720 broadcast flops behind their slot gates
among them) and 85 ``hclk`` registers, and each slice's 7,009 registers and
9 macros through the flat slice netlist, 63,999 sinks in all. A sink's
arrival is taken midway between its early and late arrival, as sign-off
does. Every register must fall into a group, and a row fails otherwise. The
groups of ``clk`` in ``func`` are given below (spread, mean, earliest and
latest in ps).

===============  ======  =========================  =========================
Group            Sinks   SS spread, mean, range     FF spread, mean, range
===============  ======  =========================  =========================
Request stage    1,506   40.6, 423.8, 402.4-443.0   24.2, 269.7, 257.7-281.9
Skew unit        927     14.2, 426.5, 420.0-434.2   13.5, 272.1, 266.1-279.6
Launch unit      1,361   36.8, 427.6, 407.4-444.2   25.6, 271.8, 257.8-283.3
Broadcast        720     36.2, 430.1, 410.3-446.5   27.0, 273.0, 259.9-286.9
West crossbar    1,328   51.6, 422.9, 394.5-446.1   35.9, 266.2, 243.8-279.7
East crossbar    1,328   47.3, 418.2, 394.5-441.8   39.3, 263.5, 243.8-283.1
Merges           8       40.5, 413.9, 394.4-434.9   34.4, 260.2, 243.7-278.1
Load-data        520     31.8, 413.6, 390.6-422.4   19.9, 266.4, 252.8-272.7
Register file    53      29.1, 419.3, 403.3-432.4   15.9, 266.7, 258.5-274.4
Reset            19      38.2, 411.4, 394.2-432.4   26.6, 263.0, 247.7-274.3
Top, all         7,770   55.9, 423.5, 390.6-446.5   43.1, 268.7, 243.7-286.9
Each slice       7,009   35.4, 364.7-375.9 (means)  30.1, 237.7-244.9 (means)
Hierarchy        63,914  87.9, 376.3, 358.6-446.5   62.8, 244.3, 229.8-292.6
===============  ======  =========================  =========================

The earliest and latest sink of every group are named in each session's
``skew.txt``. The register crossing's ``hclk`` side spreads 4.0 ps at SS
and 2.5 ps at FF. Every slice is within its 60 ps and the hierarchy within
its 120 ps, in both modes. In ``scan_shift`` every group reads the figures
of ``func``, since the open clock gates change no delay on the tree.

The earlier figure of 87.9 ps at SS counted the same sinks, broadcast flops
included, and is unchanged. It differs from the path reports, which put the
broadcast register's flops about 140 ps after the slices' registers, because
a path report takes the launch clock late and the capture clock early, with
the 5% derate each way on some 400 ps of tree. The midpoint takes the
derates out. The span from the earliest early arrival to the latest late
arrival is now given beside each group, and reads 146.3 ps across the
hierarchy at SS (100.4 ps at FF). On the worst setup path the broadcast
flop's late clock is at 466.5 ps and slice 7's early capture clock at
340.4 ps, 126.1 ps apart before 10.5 ps of pessimism removal.

7 Checks on a bad input
=======================

Both checks were run on a bad copy of the inputs (``func``, FF): the top's
netlist with one skew-unit register renamed outside every group, and the
top's constraints with a hold bound of ``set_min_delay 300`` into slice 0
and part of slice 3's clock leaves slowed six times. The rows that failed
are listed below.

==============================  =================================================
Row                             Figure
==============================  =================================================
``flat/.../parasitics``         5 drivers unannotated or partly
``flat/.../hold``               WNS -241.2 ps
``flat/.../hold/ends``          2,393 ends below 0 ps
``flat/.../hold/top_to_slice``  -241.2 ps into ``u_slice0/arrive[20]``
``skew/.../all/groups``         1 of 63,999 sinks in no group
``skew/.../clk/u_slice3``       253.8 ps (limit 60 ps)
``skew/.../clk/hierarchy``      254.8 ps (limit 120 ps)
==============================  =================================================

That copy loaded the arrival helper with ``eval`` rather than ``source``, and
the reference row still passed, because the constraints' own ``source`` of
``common.sdc`` let the flat script cut the register list before any port
delay was set. A second copy loads the helper again after ``common.sdc``,
past the cut. Its reference row failed with ``block register
u_slice4/u_bank0.word_register[2].rest[4]``, the slice flop of the earlier
reading, and its hold ends below 0 ps rose to 2,774. An earlier copy with a malformed
``set_timing_derate`` stopped the session, and the table then read ``no
result`` for the session and failed.

8 Unchecked
===========

The slice's input minimum was derived from the worst offset of all inputs
together, and the offset was not split by input group. The proposed change
was not timed at the slice level. The ``wclk`` pins of the return buffers
have no setup or hold constraint in the flat session, which was not
followed up here. The macros have typical views only, so their figures at
every corner are estimates.
