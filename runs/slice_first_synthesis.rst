.. ============================================================================
.. slice_first_synthesis.rst : first slice synthesis and the depth choice
.. ============================================================================

==================================================
Slice run 1: first synthesis and the queue depth
==================================================

The first synthesis of the slice at ``QUEUE_DEPTH`` = 12, with eight queue
writes a cycle, gave 29,285 cells and 5,684 registers against the 33,000
estimated, with 74 clock gates kept. Placed at 62% utilization it reached
-36.6 ps. The worst path ran from a bank macro's read data through two
rebuffering inverters to the return FIFO, because the placer had drawn the
bank controller's registers 80 um from their macros.

The queue was later rebuilt for two writes a cycle (record
``slice_routing_congestion``), which took the slice to 18,601 cells. The
sizing parameter was then set from the counts below, all at the slow corner.

=====================  ===========  =============  ==========
Depth, writes          Synthesis    Placed         Registers
=====================  ===========  =============  ==========
12, eight writes       29,285       about 37,000   5,684
12, two writes         18,601       22,023         5,777
16, two writes         22,156       26,251         7,009
=====================  ===========  =============  ==========

The top's own logic places at about 57,000 cells (run T13), so eight slices
and the top come to about 8 x 26,251 + 56,908 = 267,000 cells at depth 16,
the nearest to the planned 295,000 that the legal range of 4 to 16 allows.
``QUEUE_DEPTH`` is therefore 16. The shortfall comes from the two-write
queue, whose per-entry select is a fraction of the eight-write network that
the plan's 17,000 queue cells assumed. No logic was added to reach a size.
