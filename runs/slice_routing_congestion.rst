.. ============================================================================
.. slice_routing_congestion.rst : eight-write queues that did not route
.. ============================================================================

==============================================
Slice runs 7 to 12: a queue that did not route
==============================================

With eight queue writes a cycle the slice placed near the bar but did not
route. Every one of the 592 slot bits of the slice input register fed an
eight-way select in each of the 48 entries of the four queues, which made
about 600,000 um of wire. The macro block with its two pin channels closes
M2 to M4 over half of the core, so those wires crowded into the remaining
rows. The global router stopped on run X2:

.. code-block:: text

   GRT-1285: 1,277 nets must cross into the east strip, 832 tracks
   37,158 overfull edges, 44% of the die

Diagnostic run TS showed that a die of 115 x 177 um (52% utilization) routes
globally, but the specification starts the slice at 62%. The cause was the
write network, not the floorplan, so the fix went into the design. A bank now
takes at most two requests a cycle (``BANK_WRITES``), and the launch unit
holds a slot while two lower slots of its bank are still pending. Conflict-free
traffic sends one request a bank a cycle, so the throughput target is
unchanged. Eight requests to one bank in one row now launch over four cycles.

The figures before and after are listed below, at 62% utilization.

==========================  =============  ===============
Figure                      Eight writes   Two writes
==========================  =============  ===============
Cells, synthesis            30,153         18,601
Wire length at placement    593,000 um     308,000 um
Global-route overflow       40,327 edges   176 edges
Worst slack at placement    -56.1 ps       -25.4 ps
==========================  =============  ===============

Run 12 also showed that the placement guides added in runs 2 to 9 cost area
and timing with the new queue, so they were removed (run 13). Not checked:
whether four writes would also route, since two meet every target.
