.. ============================================================================
.. slice_first_route.rst : first routed slice
.. ============================================================================

================================
Slice runs 13 to 16: first route
================================

Run 13 placed the two-write slice at +26.0 ps. Its clock tree came to 14.7 ps
of skew between registers, with the macros' clock pins taken off before the
tree was built and hung on buffers beside the nearest leaf after it. Run 14
was the first detailed route, with no router violations but -92.7 ps at the
slow corner after extraction. Extraction read the long wires into the
north-row macros slower than the global-route estimate, so run 15 gave the
repair on global routes 40 ps of setup margin, which took the result to
-30.9 ps.

Run 16 is the same flow at ``QUEUE_DEPTH`` = 16 on a die of 115.02 x 136.62 um
(62.0% at floorplan). Its figures are listed below.

=========================  ============  ============
Figure                     Run 15        Run 16
=========================  ============  ============
Setup WNS, SS, extracted   -30.9 ps      -16.6 ps
Setup TNS, SS              -122.0 ps     -171.8 ps
Hold WNS, FF, extracted    +6.5 ps       +4.5 ps
Router violations          0             0
Cells placed               22,023        26,251
=========================  ============  ============

The worst path of run 16 runs from the ``bc_bank`` input through three hold
buffers and a bank decode to a slice input register:

.. code-block:: text

   bc_bank[9] (in)                     690.55
   hold14149/Y (BUFx2_ASAP7_75t_R)      715.80
   hold13146/Y (BUFx4_ASAP7_75t_R)      753.25
   _30513_/Y (AND4x1_ASAP7_75t_L)       797.20
   hold14110/Y (BUFx4_ASAP7_75t_R)      839.08
   slack (VIOLATED)                     -16.56

The hold buffers come from the input's minimum delay of 0 ps, which counts
no clock-to-output or wire in the top at all. The next run will give the
slice's registered inputs the top's least clock-to-output as minimum delay
and close the rest by an ECO stage on the routed database. Not yet run on the
routed slice: the full sign-off, flat timing with the top, static IR drop
and the scan-shift simulation.
