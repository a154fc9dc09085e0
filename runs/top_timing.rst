.. ============================================================================
.. top_timing.rst : top setup closure by wire estimates and repair on routes
.. ============================================================================

==================================================
Top runs R7 to R15: wire estimates and the buses
==================================================

1 Starting point
================

Run R6 signed off at -147.0 ps of SS setup on 3,662 of 21,739 endpoints. The
flow's own final stage read -156.9 ps and -194.4 ns of TNS. The worst paths
ran from the broadcast register in the west strip to the ``bc_`` inputs of
slices 3 and 7. The router's failing-path report (one line per register, with
the time of logic, buffers and wire, and what the best wires would take) on
the final database of R6 showed that the broadcast was only the worst of many
long wires. The lines below are from that report.

.. code-block:: text

   register          start                                   slack   skew    buffer  wire   best wire  distance  ps/mm
   u_slice7/bc_data  u_broadcast_register.g_slot[2].data_q   -156.9  -252.1  341.9   200.1  157.3      470.7     1137
   u_slice3/xb_data  u_west_crossbar.g_port[3].entry_valid   -120.9  -245.6  175.1   149.5   81.7      244.2      923
   u_slice2/rt_grant u_slice2/rt_port                         -98.0     0.0  160.8   142.6    1.9        5.5     1549
   u_load_data_...   u_slice4/ld_data                         -90.3  +149.0  497.9   129.1  128.9      384.1     1621

Paths failed in both directions across the slice edges (``bc_`` and ``xb_``
into the slices, ``rt_``, ``ld_`` and ``reg_`` out of them), so no shift of
clock arrival between the slices and the top could mend them. Every failing
stage ran at 0.9 to 1.6 ns per mm, against 0.33 ns per mm for the best wires.
Each 450 um bus ran through seven or eight small buffers (``BUFx3`` to
``BUFx5``) 70 to 80 um apart, on 21 ohm per um of mixed M4 to M7.

The cause was the wire estimate before routing. The top estimated signal
wires with M6's per-length figure, and on it the clock-tree database read the
broadcast path at +31 ps. The extraction rules, read on the same database,
gave -123 ps. Repair before routing therefore saw no need to buffer the buses
for their real wires, and global routing then read -215.8 ps.

2 Changes
=========

=====  ==================================================================
Run    Change
=====  ==================================================================
R7     Estimates before routing from the extraction rules, at the top only
R8     R7, and setup repair on global routes with a setup margin of 20 ps,
       where long late nets may take up to twice the least width on M4
       and above
R9     R8, a setup margin of 10 ps on extracted wires, and repair of the
       nets over their slew limit in the eco stage
R10    R9, no clock gate of the DC family, and repair of the nets within
       5% of the slew limit
R11    R10, and faster threshold flavours on the worst paths of the ends
       within the eco stage's setup margin
R12    R11 on the flow that reads port budgets and parasitics as sign-off
       does and times ``scan_en`` in the shift mode (run record "Slice run
       27, top runs A1 and A2"), with the slice rebuilt as its run 27
R13    R12, and the next two drives of each gate in the eco stage's pass
R14    R13, with ``scan_in`` into the slices' chains false in the
       functional mode, and the chain order files written by the stitching
=====  ==================================================================

The slice is that of run 26 (the flow of commit 603826a) in R7 to R11 and that
of run 27 from R12 on.

3 Results
=========

The flow's figures at SS, on the flow of each run at 8 threads, are given
below. TNS is in ns.

==============================  =============  ============  =============
Figure                          R6             R7            R8
==============================  =============  ============  =============
Place WNS (estimate)            +36.8          +15.9         +15.9
Place cells                     57,704         50,124        50,124
Global route WNS / TNS          -215.8 / -290  -52.8 / -7.4  -52.8 / -7.4
Global route overflow (edges)   7,107          5,791         5,791
After repair on global routes   ..             ..            -11.0 / -0.07
Routed, extracted WNS / TNS     -162.4 / -218  -39.1 / -8.1  -6.9 / -0.01
Final SS setup WNS / TNS        -156.9 / -194  -27.1 / -2.2  -1.8 / -0.01
Final FF hold                   +5.4           +10.8         +10.4
Router violations               0              0             0
==============================  =============  ============  =============

Sign-off's timing group on the layout of R8 read SS setup -6.3 ps on 15 of
21,739 endpoints (-37.8 ps in all), all from request-port inputs to their
request slots' clock-gate enables, FF hold +10.1 ps, and passed clocks,
constraints, exceptions and corners. Its electrical check found one net over
its slew limit in both modes: a crossbar flop's ``QN`` driving its scan
chain link and a gate, 339 ps against 320 ps. Run R9 aims setup repair 10 ps
past the period on extracted wires and repairs such nets with the
``scan_en`` tree.

Runs R9 to R11 are given below, on the same terms. The flow's timer of these
runs read port paths and extraction a few ps apart from sign-off.

==============================  ============  ============  ============
Figure                          R9            R10           R11
==============================  ============  ============  ============
Global route WNS                -52.8         -86.6         -86.6
After repair on global routes   -11.0         -13.2         -13.2
Final SS setup WNS / TNS        -6.0 / -0.02  -1.6 / 0.00   +4.5 / 0
Final FF hold                   +10.4         +9.7          +9.6
Sign-off SS setup               ..            -0.5, 1 end   +6.8
Sign-off FF hold                ..            +7.8          +7.9
Sign-off electrical             1 pin at 321  pass          pass
==============================  ============  ============  ============

In R10 the request slots' gate enables, which R9 had read 6 ps short at
sign-off, gain about 40 ps from the gates' smaller setup. R11 signed off
slack and electrical (SS setup +6.8 ps, FF hold +7.9 ps in both modes).

4 On the flow that times as sign-off does
=========================================

From R12 on, the flow reads the port budgets and the extraction as sign-off
does, so its final slack and sign-off's agree within 1 ps, and the repair
stages see the slack that sign-off will read. The same layout steps then read
SS setup -13.6 ps (R12), with the broadcast to slice 7 and two functional
paths from ``scan_in`` into slices 1 and 2 short. R13 lets the eco stage's
pass also take stronger drives, which left only the two ``scan_in`` paths
(-7.3 ps). The slices' timing model of run 27 is written with ``scan_en``
free for the shift mode, so it checks their chain inputs in the functional
mode too, where no slice flip-flop takes its scan input. R14 declares those
paths false in the functional mode, with each level's equivalence proof
(``scan_en`` low) as the reason.

==============================  =============  ============  ============
Figure                          R12            R13           R14
==============================  =============  ============  ============
Global route WNS                -121.7         -121.7        -64.8
After repair on global routes   -36.5          -36.5         -18.7
Final SS setup WNS / TNS        -13.6 / -0.03  -7.3 / -0.01  +4.8 / 0
Final FF hold                   +9.5           +11.2         +10.4
Router violations               0              0             0
Sign-off SS setup               ..             ..            +4.6
Sign-off FF hold                ..             ..            +10.5
Sign-off electrical             ..             ..            pass
==============================  =============  ============  ============

Sign-off's slack and electrical groups pass on R14 (42 and 13 items). No other
sign-off check was run on R7 to R14, and the flat timing and skew of both
levels were not read on these layouts.

5 SLVT share and run R15
========================

The project's SLVT count on the layout of R14 (``make slvt-share``) read
33.9% of the top's 57,091 cells, over the 32% limit, because every repair
stage takes SLVT cells freely. R15 puts the SLVT cells with the most setup
slack (40 ps or more) back to LVT in the eco stage, same footprint and
place, until the share is a point under the limit, ahead of the eco stage's
faster-flavour pass, and aims setup repair there 20 ps past the period.

==============================  ============  ============
Figure                          R14           R15
==============================  ============  ============
SLVT share of the top           33.9%         30.1%
Final SS setup WNS / TNS        +4.8 / 0      -6.0 / -0.01
Final FF hold                   +10.4         +9.2
Router violations               0             0
==============================  ============  ============

The two ends that R15 leaves short are the dequeue pulses of slice 3 into
the launch unit (``u_slice3/deq_pulse`` to ``u_launch_unit.dequeue_sample``),
335 um across the die. The eco stage reads them inside its margin before it
routes the nets that its hold repair touched, and the final extraction reads
them 6.0 ps short after that route. A second repair round on the routed eco
result was not tried. ``signoff/pending`` lists the miss, and R15 is the
layout of the closing ``make signoff`` run.

6 Sign-off of run R15
=====================

``make signoff`` on a clean clone of commit 4b7a363 rebuilt both levels with
the same figures as the working build (slice run 28, top run R15) and gave
the results below.

==============================  ==========================================
Check                           Result
==============================  ==========================================
Slice                           SIGNOFF PASS (27 checks), SS setup +1.4 ps,
                                FF hold +4.8 ps, IR 0.59%
Top slack                       SS setup -6.1 ps on 2 ends (open), TT
                                +109.8 ps, FF +158.4 ps, hold +9.2 ps
Top clocks                      skew 55.7 ps; port registers 36.8 ps
                                against 35.7 ps on 16 of 1,927 (load-data
                                registers of port 7)
Top IR drop                     3.24% VDD, 3.04% VSS (open)
Top crossings                   failed on the functional scan_in paths
                                into the slices, listed in commit 5ba34c1
Top DRC, LVS, routing,          pass
electrical, equivalence
==============================  ==========================================

The top's verdict was SIGNOFF FAIL on crossings and clocks, with slack and IR
open. The crossing entry of commit 5ba34c1 passes ``--only crossings`` on the
same layout, and the port-register skew is listed in ``signoff/pending``. The
full verdict was not run again.

7 Run R16: trim on the routed wires
===================================

What was read: the final report of R15 and sign-off's clock check. The two
dequeue-pulse ends of slice 3 met with 20 ps inside the eco stage and lost
it when the stage routed again the nets that its hold repair touched. The
load-data registers of port 7 sat at the far end of the east strip's tree,
behind an ``ICGx4`` and three ``BUFx8`` leaves in LVT, +36.9 ps from the
registers' mean arrival (a what-if on R15 read +31.0 ps with the three
leaves in SLVT and +22.2 ps with their parent as well).

What changed: the eco stage extracts its routed result again and then
changes threshold flavours only (same footprint, place and wires), in two
passes (``flow/trim.tcl``): port registers later than 28 ps past the mean
(late arrivals at SS) get faster clock cells on their clock path, from the
leaf up, each kept only where the largest offset shrinks and neither setup
nor hold gets worse below zero; then the cells on the worst paths of ends
below 5 ps get faster flavours where the end gains and hold keeps. The
false path from ``scan_in`` into the slices names their pins by
``-through``, which the flow reads as before.

==============================  ============  ============
Figure                          R15           R16
==============================  ============  ============
Eco, routed result, SS setup    not read      -29.5 ps
Eco, after the trim, SS setup   -             +9.8 ps
Clock cells made faster         -             4
Cells on ends made faster       -             9
Port registers, from the mean   +36.9 ps      +27.8 ps (late arrivals)
Final SS setup / FF hold        -6.0 / +9.2   +9.3 / +9.2
SLVT share                      30.1%         30.1%
Sign-off slack group            fail          pass, 42 of 43 items
==============================  ============  ============

R16 was built at 8 threads from the working build (``make final-vmem
THREADS=8``); R15 came from the make signoff run at 12. Sign-off's slack
group (``--only slack,clocks``) passed every item on R16; its 43rd item
failed because the pending row of the two ends had nothing left under it,
and the row is gone. The trim pass moves nothing and routes nothing, so the
router's violations stay as the eco route left them (0).

8 Run R17 and the eco's second round
====================================

R17 is the top of ``make signoff THREADS=12`` on a clean clone of commit
8ce0c04, the first with the slices' feed pads and the new grid (run record
"Top run G4" in ``runs/top_power_grid.rst``). Its slice signed off (SIGNOFF
PASS, setup +4.5 ps, hold +4.5 ps, IR 0.84%). The top passed 27 sign-off
checks, DRC, LVS, IR (0.66% VDD, 0.81% VSS) and clocks (port registers
25.6 ps) among them, and failed slack: SS setup -9.9 ps on six ends, the
head and skid clock-gate enables of port 0's slots from ``req0_valid``, and
SS hold -3.0 ps in the shift mode, ``scan_en`` into a west-crossbar flip-flop's
scan enable. Its final stage read -10.3 ps. The run was stopped after the
top's sign-off, so its own checks and late revision were not read.

What was read: R17's eco read -24.2 ps after its route on the router's
extraction, on the broadcast wires to slices 3 and 7, the slot clock-gate
enables and a return path of slice 2, all on SLVT cells already; the trim
then found nothing that gains. The slot gates are clocked 135 ps before the
register that the port delays count from, and their enables come from the
request ports through nine gates. The router's extraction read these ends
about 14 ps worse than OpenROAD's, which sign-off and the final stage take.

What changed, tried one at a time on R17's route stage (12 threads):

=========================================================  ==================
Eco of R17's route stage                                   SS setup
=========================================================  ==================
as in R17 (router's extraction)                            -24.2 ps
a second repair round where setup misses, router's         -24.1 ps
  extraction (129 cells, 304 nets routed again)
trim: slower capture clocks and faster launch clocks        -12.7 ps
  on the ends that stay short (30 and 5 clock cells)
the same, on OpenROAD's extraction                         -6.5 ps
second round on OpenROAD's extraction, free to buffer,     -8.7 ps after the
  shift-mode hold repair in both rounds (376 cells,        round, +2.8 ps after
  955 nets routed again)                                   the trim
final stage of that eco, SS setup / FF hold                +1.7 / +6.8 ps
=========================================================  ==================

The eco of commit ae382ae holds all of these: the shift mode's hold is
repaired after the functional one in both rounds; the second round runs
where setup comes within the 10 ps trim margin on OpenROAD's extraction; the
trim extracts as sign-off does, makes two sweeps of its passes (port
registers, faster data cells, then slower capture or faster launch clock
cells), keeps hold at 5 ps or above where it was in both modes, and takes
clock changes back while the shift mode's hold is under that floor. The
ends that stay within a few ps are the slot clock-gate enables: slowing the
clock above them by one more flavour gains 11 ps there and costs 2 ps on
the head slots' paths into the skew unit.

9 Run R18: sign-off of the base
===============================

R18 is the top of ``make signoff THREADS=12 LATE_THREADS=4`` on a clean
clone of commit 1328478, with the eco of section 8 and the SLVT recovery at
the trim's end (SLVT cells whose outputs keep 20 ps as LVT go back while
the share is over 31%). Its slice is run 29. Both printed SIGNOFF PASS.

==============================  ======================  ======================
Figure                          Slice, run 29           Top, R18
==============================  ======================  ======================
Final stage SS setup / FF hold  +2.7 / +5.7 ps          +3.3 / +5.9 ps
Sign-off setup SS, TT, FF       +3.7, +31.6, +45.4 ps   +3.4, +112.5, +163.7 ps
Sign-off hold SS, TT, FF        +13.7, +8.6, +5.6 ps    +10.3, +9.2, +5.9 ps
Port registers from the mean    30.2 ps                 24.0 ps (SS)
Eco second round                -                       1,007 cells, 2,334
                                                        nets routed again
Trim                            1 cell                  17 clock cells, 19
                                                        data cells, 1,407
                                                        cells back to LVT
SLVT share (trim's count)       17.9%                   31.0%
Cells placed                    28,891                  59,559
Router violations, DRC          0, 0                    0, 0
==============================  ======================  ======================

Hold figures are the same in both modes at each corner. Of the trim's 17
clock cells, 3 took the load-data registers of port 7 back within 28 ps of
the mean, 13 clock capturing registers and gates later and 1 a launching
register earlier. The top's tightest setup end in sign-off is the return
handover from ``u_slice6/rt_port[11]`` through the half crossbar to
``u_slice2/rt_grant[2]`` (+3.4 ps); the broadcast into slice 7 follows at
+10.8 ps.

