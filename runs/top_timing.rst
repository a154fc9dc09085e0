.. ============================================================================
.. top_timing.rst : top setup closure by wire estimates and repair on routes
.. ============================================================================

==================================================
Top runs R7 to R11: wire estimates and the buses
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
=====  ==================================================================

The slice is unchanged in all five (run 26, the flow of commit 603826a).

3 Results
=========

The flow's figures at SS, on the flow of each run at 8 threads, are given
below. TNS is in ns.

==============================  ============  ============  ============
Figure                          R6            R7            R8
==============================  ============  ============  ============
Place WNS (estimate)            +36.8         +15.9         +15.9
Place cells                     57,704        50,124        50,124
Global route WNS / TNS          -215.8 / -290 -52.8 / -7.4  -52.8 / -7.4
Global route overflow (edges)   7,107         5,791         5,791
After repair on global routes   ..            ..            -11.0 / -0.07
Routed, extracted WNS / TNS     -162.4 / -218 -39.1 / -8.1  -6.9 / -0.01
Final SS setup WNS / TNS        -156.9 / -194 -27.1 / -2.2  -1.8 / -0.01
Final FF hold                   +5.4          +10.8         +10.4
Router violations               0             0             0
==============================  ============  ============  ============

Sign-off's timing group on the layout of R8 read SS setup -6.3 ps on 15 of
21,739 endpoints (-37.8 ps in all), all from request-port inputs to their
request slots' clock-gate enables, FF hold +10.1 ps, and passed clocks,
constraints, exceptions and corners. Its electrical check found one net over
its slew limit in both modes: a crossbar flop's ``QN`` driving its scan
chain link and a gate, 339 ps against 320 ps. Run R9 aims setup repair 10 ps
past the period on extracted wires and repairs such nets with the
``scan_en`` tree.
