.. ============================================================================
.. design_review.rst : failing cases found in the architecture
.. ============================================================================

==========================
Denbigh-VMEM Design Review
==========================

1 Findings
==========

The architecture of Denbigh-VMEM was examined before any design work by
working concrete cases through it step by step. The cases covered area and pin
counts against the floorplan, timing budgets across boundaries and corners, the
clock and power structure, and the design's own hazards. Every case below was
found by reading the architecture, and none came from a run. Each fix is part
of the Denbigh-VMEM Specification, and no requirement was eased.

Severity is H where a case breaks a requirement or corrupts data, M where it
misses a target under stated traffic, and L where it stops the block on a legal
but unusual setting. The findings, their fixes and the test or run that covers
each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 5 34 34 22

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - H
     - Ports 0, 1 and 2 load addresses 0, 63 and 94, all in bank 0, at three
       consecutive edges. The grant reaches the bank a cycle late, so the bank
       still shows the first word after it was taken. The crossbar then takes
       it twice or skips a cycle, and the third word arrives after 13 cycles.
     - Each bank shows its two oldest words, and in the cycle after a grant
       the crossbar may take the second while the bank drops the first. The
       read-room check counts a grant in the same cycle.
     - test=review, case r1, and an assertion in every run that no word is
       granted twice
   * - R2
     - H
     - At depth 12 all eight ports load bank 9 in cycle 0. In cycle 1 ports 0
       to 4 load bank 9 and port 5 stores X to it, and ports 0 to 3 launch. In
       cycle 2 port 0 loads X into its empty skew slot, launches ahead of the
       store when a credit returns, and reads the old value.
     - The skew stage advances as one unit. After a partial launch no port
       enters it until every held request has launched.
     - test=review, case r2
   * - R3
     - M
     - A conflict delays load L0 of port 1 by two cycles while L1, L2 and later
       loads arrive on time. With a two-cycle read path every buffered load
       leaves later than tag order requires, for as long as the stream runs.
     - The release logic reads the buffer one entry ahead of the head, so a
       buffered load leaves in the cycle after its predecessor. The 12-cycle
       bound applies when no earlier outstanding load of the port met a
       conflict.
     - an assertion in every run that each release meets that bound
   * - R4
     - H
     - Port 2 sends load tags 0, 1 and 3, and the head waits on slot 2 until
       reset. With tags 0, 1, 1 and 2 the second word for tag 1 stays valid
       and is released 64 loads later for another load. The load-data port
       has no tag, so nothing shows the fault.
     - The top compares each load's tag with the port's load count, sets a
       sticky bit in TAG_ERROR and carries the count in place of the tag. The
       port keeps transfer order and correct data.
     - test=review, cases r4_skip and r4_repeat
   * - R5
     - H
     - A conflict counter holds 0x1234 after scan shift. Its clock gate opens
       only on an increment or a clear, both low in reset, so the first read
       after reset returns 0x1234. A gated valid bit can likewise raise a
       load-data valid that no request caused.
     - The clock-gate wrapper ORs the domain's reset into its enable.
     - test=reset_core, test=reset_fabric, test=reset_both, and gate-level
       runs from random and all-ones start states
   * - R6
     - H
     - The core loads read data D and raises its acknowledge, and ``rst_n``
       then clears D while the acknowledge is still in the fabric
       synchronizer, so the read ends with OKAY and 0. In the mirror case
       ``hresetn`` clears the held address and data after the core has seen
       the request, and the core writes reset values that no master issued.
     - The held crossing fields have no reset and are loaded only with their
       flag. The Denbigh-VMEM Interface Specification, section 8.4, gives the
       outcome for each phase of a crossing.
     - test=crossing
   * - R7
     - L
     - A write of 0 to THRESHOLD puts every bank's count at or above it, so
       ready stays low on all ports while the queues are empty.
     - The legal range is 1 to ``QUEUE_DEPTH``, and a write outside it is
       clamped into it.
     - test=review, case r7
   * - R8
     - H
     - In the late change, moving the 260 output registers of load-data ports
       4 to 7 by 250 to 350 um lengthens their frozen clock leaves by about
       165 ps, over the 120 ps skew limit. Leaving them in place gives a
       300 um output route that misses 357 ps.
     - Ports 4 to 7 sit at the north-east corner in both revisions, with their
       registers and clock leaves there from the start, and the base meets the
       tighter budgets. The ECO moves pins and adds buffers only.
     - top placement run
   * - R9
     - H
     - At a cut over column 1 about 2,550 wires ran along a 10 um spine with
       about 370 usable horizontal tracks, and a broadcast register at the
       spine centre sent 670 bits east and back west.
     - The broadcast register stands at the west end of the spine. The top's
       buses run on M6 in a 70 um band over each slice row next to the spine,
       with M7 drops and sparse power via stacks there. Columns 1 and 3 are
       mirrored about y, so no return bus crosses a column. Slice pins are on
       M3 and M5, and the spine height comes from the first placement.
     - top placement run
   * - R10
     - H
     - With pins facing the spine each macro is rotated to 42 um wide, so four
       in a row need 168 um in a 115 um slice. Upright in abutted rows, three
       of four pin edges face a neighbour whose M1 to M4 obstruction blocks
       them.
     - The macros stand upright in facing pairs (R0 and MY), one bank per
       pair, with a pin channel of about 12 um, in a block of about
       91 x 84 um. The return buffer has its own pin channel.
     - slice placement run
   * - S1
     - H
     - With the skew stage stalled, port 0's register holds A and port 1's is
       empty. In the next cycle port 0 stores X and port 1 loads X. The store
       waits in port 0's skid while the load takes port 1's register, so the
       load enters the skew stage ahead of the store and reads the old value.
     - The request stage is one queue of two eight-slot rows that advance
       together and keep empty slots.
     - test=stalls
   * - S2
     - H
     - Loads 0, 1 and 2 of one port arrive in the order 1, 0, 2. When load 2
       arrives, the one-ahead read of entry 2 meets its write on the same
       clock edge, which the macro leaves undefined.
     - The buffer keeps a copy of the written word and its address and uses it
       when the read address equals the write address. The project's macro
       model returns unknown data on a collision.
     - test=review, case s2
   * - S3
     - H
     - Reset opens the clock gates of the crossing's held fields, so they load
       whatever is on their inputs and a write in flight uses wrong data.
     - The held fields are plain enable flip-flops with no reset and no clock
       gate.
     - test=crossing
   * - S4
     - H
     - In the cycle after a grant the crossbar takes a bank's second word, but
       the slice's return port still carries the first word's tag and data.
       The second load then receives the first load's word.
     - The arriving grant switches ``rt_tag`` and ``rt_data`` to the second
       word in that cycle. This combinational path inside the slice is
       budgeted at both levels in the Denbigh-VMEM Specification, section 8.3.
     - test=review, case s4, and the slice's ``rt_grant`` to ``rt_data``
       budget in its SDC
