.. ============================================================================
.. design_review.rst : failing cases of the architecture and their fixes
.. ============================================================================

==========================
Denbigh-VMEM Design Review
==========================

1 Findings
==========

The architecture of Denbigh-VMEM was examined before any design work by
working concrete cases through it step by step. The cases covered area and pin
counts against the floorplan, timing budgets across boundaries and corners, the
clock and power structure, and the design's own hazards. Findings R1 to R10
and cases S1 to S4 were found by reading the architecture. Finding R11 is a
fault of the plan that the first slice placements showed, and finding R12
one of the constraints that a reading of the reset paths against the
interface showed after release 1.1. Each fix is part of
the Denbigh-VMEM Specification. The fix of R11 narrows the condition of the
latency bound to a window without bank conflicts on any port, as the
Denbigh-VMEM Interface Specification, section 4.2, states, and no other
requirement was eased.

Severity is H where a case breaks a requirement or corrupts data, M where it
misses a target under stated traffic, and L where it stops the block on a legal
but unusual setting. The findings, their fixes and the test or run that covers
each are listed below. A test is a testbench run (``test=``), with the step
that the run prints where one is named. A run is a layout run of the Run
table, recorded with the slice placement and routing runs or the top
placement runs. Items marked open are not yet covered. All twelve testbench
runs pass with the launch rule of R11.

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
       the crossbar takes the second while the bank drops the first. The
       read-room check counts the grant register of that cycle.
     - test=review, step R1, and the RTL assertions ``grant_candidate`` and
       ``grant_on_empty`` in every run
   * - R2
     - H
     - At depth 12 all eight ports load bank 9 in cycle 0. In cycle 1 ports 0
       to 4 load bank 9 and port 5 stores X to it, and ports 0 to 3 launch. In
       cycle 2 port 0 loads X into its empty skew slot, launches ahead of the
       store when a credit returns, and reads the old value.
     - The skew stage advances as one unit. After a partial launch no port
       enters it until every held request has launched. With two queue
       writes per bank (R11) every row with three or more requests for one
       bank launches in parts, so the rule acts in ordinary traffic as well.
     - test=review, step R2 (at THRESHOLD 12 and 4), and test=stalls (a store
       behind a partial launch)
   * - R3
     - M
     - A conflict delays load L0 of port 1 by two cycles while L1, L2 and later
       loads arrive on time. With a two-cycle read path every buffered load
       leaves later than tag order requires, for as long as the stream runs.
     - The release logic reads the buffer one entry ahead of the head, so a
       buffered load leaves in the cycle after its predecessor. The 12-cycle
       bound applies over a window without bank conflicts.
     - test=review, step R3, and a testbench check in every run that each
       release meets that bound
   * - R4
     - H
     - Port 2 sends load tags 0, 1 and 3, and the head waits on slot 2 until
       reset. With tags 0, 1, 1 and 2 the second word for tag 1 stays valid
       and is released 64 loads later for another load. The load-data port
       has no tag, so nothing shows the fault.
     - The top compares each load's tag with the port's load count, sets a
       sticky bit in TAG_ERROR and carries the count in place of the tag. The
       port keeps transfer order and correct data.
     - test=review, step R4 (skipped and repeated tags)
   * - R5
     - H
     - A conflict counter holds 0x1234 after scan shift. Its clock gate opens
       only on an increment or a clear, both low in reset, so the first read
       after reset returns 0x1234. A gated valid bit can likewise raise a
       load-data valid that no request caused.
     - The clock-gate wrapper ORs the domain's reset into its enable.
     - test=reset_core, test=reset_fabric and test=reset_both, which starts
       the RTL with random values in every flip-flop and memory and checks
       every register after both resets of the minimum length, and the
       gate-level runs of the sign-off of commit 603826a, which passed at
       both levels on the synthesized and the routed netlist from three
       random starts and from all ones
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
     - test=review, step R7
   * - R8
     - H
     - In the late change, moving the 260 output registers of load-data ports
       4 to 7 by 250 to 350 um lengthens their frozen clock leaves by about
       165 ps, over the 120 ps skew limit. Leaving them in place gives a
       300 um output route that misses 357 ps.

       The same change tightens the request inputs and ``req<p>_ready`` to
       393 ps, which the review did not work through, and nothing in the
       base flow held the request stage's cones to it. Timed against it, the
       top of run R6 missed by 66.5 ps at SS on 404 request-input ends (run
       L1). ``req<p>_valid`` enters those cones at their start (the
       transfer, the OR of all eight transfers into every port's ready, the
       outstanding count's carry-in and the slot clock-gate enables). The
       top's stock clock tree clocks the slot clock gates 133.3 to 136.5 ps
       and the request stage's registers 58.7 to 64.4 ps before the port
       timing reference (run L5). The top's tree is built of LVT buffers and
       the slices' of SLVT, and the skew across the hierarchy reads 102.8 ps
       at SS against 68.9 ps at TT and 66.3 ps at FF (run R18).
     - Ports 4 to 7 sit in the northernmost 80 um of the east edge in both
       revisions. The placement flow holds every load-data register beside
       its pin in the east strip, so their clock leaves stand there from the
       start, and the moved ports meet the tighter load-data budget. The ECO
       moves pins and adds buffers only. From release 1.1 the base is built
       for both budgets (Denbigh-VMEM Specification, section 9.5): the
       request stage takes ``req<p>_valid`` in the last gate of each cone,
       each slot side has a clock gate for each third of its write data and
       one for its other fields, synthesis and every stage up to the eco
       time the late budgets, and the top's clock tree is built of SLVT
       buffers with its clock gates in LVT.
     - top placement runs T5 to T13 (registers held beside their pins), and
       late runs L2 to L7, in which the moved ports meet their 357 ps in
       sign-off (+4.4 ps in run L7, release 1.0's). Run L1 read the base of
       run R6 only and was not repeated on run R18. Runs L2 to L7 tried
       sizing, buffering, the optimizer, a give-back step and the return of
       SLVT cells to LVT, and left the request inputs 26.4 ps short at SS on
       37 ends (run L7), without cloned gates, swaps of like pins or cell
       moves of their own. The rebuilt base of run R26 meets the late
       budgets before any ECO (request inputs +7.4 ps, ready +38.3 ps, load
       data +73.0 ps at SS), and the late ECO on it (run L11) meets every
       budget with 0.46% of the top's instances changed: in the make
       signoff run of commit 63932b9 (release 1.1) the late revision reads
       SIGNOFF PASS, with SS setup +11.5 ps over every end and +37.1 ps on
       its outputs. The skew across the hierarchy reads 87.8 ps at SS
       against 63.4 ps at TT and 58.0 ps at FF there.
   * - R9
     - H
     - At a cut over column 1 about 2,550 wires ran along a 10 um spine with
       about 370 usable horizontal tracks, and a broadcast register at the
       spine centre sent 670 bits east and back west.
     - The broadcast register stands at the west end of the spine. The top's
       buses run on M6 in a 70 um band over each slice row next to the spine,
       with M7 drops and sparse power via stacks there. Columns 1 and 3 are
       mirrored about y, so no return bus crosses a column. Slice pins are on
       M3 and M5. The spine is 44.01 um tall, so that each half crossbar
       stays between its column pair and the spine's own nets need no more
       M7 tracks at the pin edges than exist, and the bands carry no M8
       straps, whose stacks close M6.
     - top placement runs T12 and T14 (28% of the die over capacity with a
       16.2 um spine) and P1 to P4 (no overfull edge at P4), and the top's
       route runs
   * - R10
     - H
     - With pins facing the spine each macro is rotated to 42 um wide, so four
       in a row need 168 um in a 115 um slice. Upright in abutted rows, three
       of four pin edges face a neighbour whose M1 to M4 obstruction blocks
       them.
     - The macros stand upright in four facing pairs, one bank per pair,
       ``u_ram_lo`` MY on the west and ``u_ram_hi`` R0 on the east, with pin
       channels of 12 um, in a block of about 91 x 84 um against the slice's
       north edge. The return buffer stands near the spine edge with its own
       pin channel.
     - check-floorplan-vmem_slice on the floorplan and the placement, which
       fails on a copy of the slice with one macro turned R0, and slice
       placement and routing runs 13 to 16 (routed with no router violations)
   * - R11
     - H
     - With eight queue writes a cycle, each of the 592 slot bits of the slice
       input register fed an eight-way select in each of the 48 entries of
       the four queues, about 600,000 um of wire. At the specified 62%
       utilization the slice's global route overflowed on a third of the die
       (40,327 edges) and stopped on 37,158 overfull edges. It routed globally
       only on a die of 115.02 x 177.12 um (52%).
     - A bank queue takes at most two requests per cycle (``BANK_WRITES`` =
       2), and the launch unit holds a slot while two lower slots of its bank
       are still pending. Eight requests to one bank in one row launch over
       four cycles, and a held row delays the rows behind it on every port.
       The slice then routes at 62%. The latency bound is stated over a window without bank conflicts
       (Denbigh-VMEM Interface Specification, section 4.2).
     - slice placement and routing runs S1, X2 and TS (eight writes) and 12 to
       16 (two writes, 176 overfull edges at placement, routed with no router
       violations), test=review, step R2, and the RTL assertion
       ``arrivals_within_writes`` in every run
   * - R12
     - H
     - Slice p releases a load and ``rst_n`` falls 50 ps before ``clk`` edge
       E1. The load-data register's valid bit loads 1 at E1 and clears at E2,
       so between E1 and E2 only the load-port synchronizer, cleared at once
       by ``rst_n``, holds ``ld<p>_valid`` low. The receiver sees it low at E2
       only if ``rst_n``, the clear arc, the gate and the port settle within
       the period less the output budget. The timer followed no clear arc,
       so no constraint bounded that path, from ``rst_n`` to
       ``req<p>_ready`` or from ``hresetn`` to ``hreadyout`` and ``hresp``,
       and the Liberty models had no such arc. On release 1.1's layout the
       late revision missed by 60 ps.
     - The functional constraints time clear arcs, so the one-period bounds
       on both resets reach the gated outputs less their output budgets
       (Denbigh-VMEM Specification, section 5). ``rst_n`` enters on the north
       edge and reaches each port synchronizer over repeaters of its own,
       with the gates beside the pins. The base revision meets its bounds.
       The late revision's ECO moves the gate and port buffer of
       ``ld4_valid`` towards its late pin and keeps the drives of the gates
       on the trunks, and meets every bound (``req0_ready`` by 0.56 ps).
     - the flat timing rows of each gated port group (``make own-checks``,
       failed with no path on release 1.1's constraints), sign-off's slack
       check of both revisions, the hand-off check of the top's Liberty
       arcs, and runs R27 to R34 and L12 to L15 (run record
       ``reset_assertion``)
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
     - test=review and test=random, wherever words of one port return out of
       order (step R3 among them), with the macro model's unknown data on a
       collision
   * - S3
     - H
     - The slave raises its request flag for a threshold write while the
       address and data wait in gated registers. ``hresetn`` clears the flag,
       but the clock gate's reset term also opens the gate, so the held fields
       load the bus while the core, which has already sampled the flag, acts
       on them up to three core cycles later. A wrong threshold is written or
       a wrong counter cleared, and read data has the same fault when the core
       alone is reset.
     - The held fields of the crossing (address, write data, write bit, read
       data) are plain enable flip-flops with no reset and no clock gate, so
       they change only when a new request is raised.
     - test=crossing (seeds 1 and 2), ``hresetn`` alone, ``rst_n`` alone
       and both together, each at the minimum length, in each cycle of a
       register read and write crossing, and test=reset_fabric
   * - S4
     - H
     - In the cycle after a grant the crossbar takes a bank's second word, but
       the slice's return port still carries the first word's tag and data.
       The second load then receives the first load's word.
     - The crossbar's pick leaves the top on ``rt_grant`` without a register.
       The slice registers it beside the bank's return FIFO, and that
       register switches ``rt_tag`` and ``rt_data`` to the second word and
       pops the head. No path runs through the slice.
     - test=review, steps R1 and same-bank pairs, in which banks hand over
       words in consecutive cycles, and the RTL assertion ``grant_on_empty``
       in every run
