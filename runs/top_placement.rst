.. ============================================================================
.. top_placement.rst : placement runs of the top
.. ============================================================================

=====================
Top placement runs
=====================

The top places the eight slices from the slice's current outline, in four
columns and two rows about a 16.2 um spine, with the south row mirrored about
x. Its own logic stands in a 12.1 um west strip, the spine and a 6.2 um east
strip. With the 136.62 um slice the die is 502.36 x 294.84 um, 1.70 to 1,
which misses the "about 1.6" of the specification. The slice outline will be
revisited before the outline is frozen.

Fences for every unit (T1 to T3) left no room for the gates that join them
and collapsed repair. Without fences, with the port registers held beside
their pins and two repair rounds, run T6 reached -42.9 ps. Run T12 on the
later RTL fell to -73.3 ps. Its failing endpoints fell into four classes:

.. code-block:: text

   -73.3  469  slice rt_next_port -> east half crossbar output register
   -72.1    3  core reset synchronizer -> east crossbar (about 400 um)
   -71.6   88  west crossbar output -> merge -> slice xb_data
   -68.1  218  slice rt_port -> west crossbar output register

Two causes were fixed for run T13. The far regions of the top (each half
crossbar, the merges and the load-data registers) now take their reset
through a stage of their own, so no synchronous reset crosses the die within
a cycle. The placement estimate of signal wires uses M6, where the top's
buses run, in place of the platform's mean of the lower layers, which
charged them two and a half times M6's resistance.

===================  =========  =========
Figure               T12        T13
===================  =========  =========
Setup WNS            -73.3 ps   -36.6 ps
Setup TNS            -36.2 ns   -8.04 ns
Cells placed         49,671     56,908
SLVT share           26.1%      26.5%
===================  =========  =========

T13 missed the placement bar of -36 ps by 0.6 ps. Its worst path was the
half crossbar's arbitration: a slice's registered candidate port, leaving the
slice 126 ps after the clock, then the two-level round robin, the one-hot pick
fanned out to 70 data bits and the 16-to-1 word select, all in one cycle.

.. code-block:: text

   u_slice2/rt_next_port[2] (vmem_slice)          126.63
   ... round robin, pick fan-out, word select ...
   u_east_crossbar.g_port[7].g_entry[0].stored[41]/D   700.37
   slack (VIOLATED)                                     -36.59

The slice had placed those candidate registers far from its pins, because its
constraints gave them the same 500 ps share as every registered output. The
slice now gives the top 550 ps of its candidate outputs and 600 ps of
rt_grant, which it registers beside the pin, so its placement holds those
registers at the edge. With the slice placed again, T14 met the bar.

===================  =========  =========
Figure               T13        T14
===================  =========  =========
Setup WNS            -36.6 ps   +0.1 ps
Setup TNS            -8.04 ns   0
Hold WNS (ideal)     -1.8 ps    +20.5 ps
Cells placed         56,908     57,233
SLVT share           26.5%      29.2%
===================  =========  =========

The placer's seed alone moved an earlier run by about 80 ps (T11 at seeds 1
to 4: -116, -52, -129 and -118 ps), so the margin of T14 is thin.

Open: a global route of the placed top (scratch, on T12) overflows on 27% of
the die, worst in the spine at the crossbars, where 4,256 nets cross the
segment over column 1 against 3,689 tracks (design review R9). The clock
tree, routing, hold at the fast corner, the scan-shift mode and static IR drop
with the slices' current have not been run at the top.
