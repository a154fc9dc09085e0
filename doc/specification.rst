.. ============================================================================
.. specification.rst : datasheet of the Denbigh-VMEM vector memory
.. ============================================================================

==========================
Denbigh-VMEM Specification
==========================

1 Design
========

Denbigh-VMEM is the vector local memory of one vector core. It holds
128 KiB of 64-bit words in 32 single-port banks of 512 words. Eight request
ports enter a shared top level, which maps every word address to a bank with a
skew adder and broadcasts each request to eight identical slices. Slice s
contains banks s, s+8, s+16 and s+24 with their bank queues, and the
tag-indexed return buffer and load-data port of request port s. A return
crossbar in the top carries read data from the bank to the slice of the port
that asked for it. An AHB-Lite slave on the fabric clock sets the queue
threshold that drops ``ready`` and reads a conflict counter per bank.

The block is built in ASAP7 in two levels. The slice is hardened once and
placed eight times. The top contains the request path, the return crossbar,
the control slave and the load-data output registers. The main figures are
listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Capacity                   128 KiB, 16,384 words of 64 bits
Banks                      32 single-port banks of 512 words
Macros                     72 (64 ``fakeram_256x64``, 8 ``fakeregfile_64x64``)
Request ports              8, each valid/ready, load or store, 14-bit word
                           address, 6-bit tag, 64-bit store data
Load-data ports            8, each valid and 64-bit data
Control port               AHB-Lite slave, 32-bit, on ``hclk``
Core clock                 ``clk``, 1.40 GHz (0.714 ns)
Fabric clock               ``hclk``, 800 MHz (1.25 ns), asynchronous to ``clk``
Throughput                 8 accesses per cycle, 89.6 GB/s
Load latency               11 cycles without bank conflicts (limit 12)
Bank-queue depth           ``QUEUE_DEPTH`` = 16 (legal 4 to 16)
Bank-queue writes          ``BANK_WRITES`` = 2 per bank and cycle
Cells                      about 294,350 after layout
Outline                    508.36 x 322.65 um (1.58 to 1)
=========================  ====================================================

1.1 Names
---------

The names below are fixed because the sign-off limits refer to them.

================================  ==============================================
Item                              Name
================================  ==============================================
Top level and module              ``vmem``
Hardened level and module         ``vmem_slice``, instances ``u_slice0`` to
                                  ``u_slice7``
Core clock port and SDC clock     ``clk``, 0.714 ns
Fabric clock port and SDC clock   ``hclk``, 1.25 ns, asynchronous to ``clk``
Resets                            ``rst_n`` (core), ``hresetn`` (fabric), both
                                  active low
Modes                             ``func``, ``scan_shift``
Queue depth parameter             ``QUEUE_DEPTH`` in package ``vmem_pkg``
================================  ==============================================

Every port, register and port-visible rule is given in the Denbigh-VMEM
Interface Specification. This document gives the structure behind them and
derives the sizes and margins. Findings R1 to R11 and cases S1 to S4 are those
of the Denbigh-VMEM Design Review.

1.2 Units
---------

The units and their level are listed below. Cell counts are estimates of
logic before buffering, scan and clock gating. They are the first plan's
figures, except that of the bank queues, which section 11.1 derives for two
writes at depth 16. Synthesis flattens each level, so only the totals of a
level are measured.

======================  =====  ===============================================  ======
Unit                    Level  Function                                         Cells
======================  =====  ===============================================  ======
Request stage           top    two eight-slot rows of port registers,           2,500
                               registered ``ready``, tag and load counts
Skew unit               top    bank and row, one-hot bank decode, slot ranks    1,400
                               and same-bank flags
Launch and credit unit  top    credits per bank, port-order launch of at most   3,000
                               two slots per bank, per-slice valid bits
Broadcast register      top    one register stage at the west end of the spine  1,000
Return crossbar         top    two half crossbars of 16 banks by 8 ports with   12,000
                               a two-entry output queue per port, a merge per
                               port
Load-data registers     top    output registers at the east edge                700
Control slave           top    AHB-Lite slave, register crossing, threshold,    1,500
                               register bus
Bank queues             slice  four queues of ``QUEUE_DEPTH`` entries, up to    9,900
                               two writes and one read per cycle
Bank controllers        slice  SRAM access, grant register, return FIFO of 3    4,500
                               entries, dequeue pulse
Return buffer           slice  64 x 64 two-port macro, valid bits, head         1,500
                               pointer, bypass, output register
Conflict counters       slice  four 32-bit saturating counters                  800
======================  =====  ===============================================  ======

A slice synthesizes to 22,156 cells and places at 26,251. The top synthesizes
to about 35,000 cells and places at about 57,000. Section 11.1 derives the
totals.

2 Pipeline and latency
======================

A load passes the stages below. Edges are rising ``clk`` edges counted from
the edge at which the request port accepts the load (edge 0).

====  ========================================================  ===========================
Edge  Stage                                                     Place
====  ========================================================  ===========================
0     port register (request stage row)                         top, west strip
1     skew adder and bank decode registered (skew stage)        top, west strip
2     launch register, launch check done, per-slice valid bits  top, west strip
3     broadcast register                                        top, west end of the spine
4     slice input register (``bc_`` sampled)                    slice
5     SRAM address captured (empty queue) or queue write        slice
6     SRAM read data registered in the bank's return FIFO       slice
7     half-crossbar output queue and the bank's grant register  top, spine, and slice
8     merged word registered in slice p (``xb_`` sampled)       slice p
9     return-buffer output register (bypass) or buffer write    slice p
10    load-data port register                                   top, east strip
====  ========================================================  ===========================

When no bank conflict occurs in the window given in the Denbigh-VMEM Interface
Specification, section 4.2, the loads of each port return in order and at most
one per cycle, and every word bypasses the return buffer. ``ld<p>_valid`` is
then high in the cycle after edge 10, which is 11 cycles after the request
cycle.
Stores end at the SRAM write on edge 5. The specified limit is 12 cycles, so
the margin is one cycle.

3 Ordering and flow control
===========================

The memory behaves as if it executed the transferred requests one at a time in
the order of transfer cycle and then port number. Every access to one address
goes to one bank, and it is enough that each bank performs its accesses in
that order. The stages below keep the order from the port registers to the SRAM.

3.1 Request stage
-----------------

The request stage is one queue of two rows with eight slots each. A row holds
the requests transferred at one edge, each in its port's slot, and keeps empty
slots empty. Row 0 is the port-register row and row 1 is the skid row. The
head row moves to the skew stage as one unit when the skew stage is empty or
launches its last request in that cycle. Because rows advance together, two
requests transferred at one edge stay in one row and a later request never
enters the skew stage ahead of an earlier one (case S1).

``ready`` is registered. Its next value for port p is true when the core is out
of reset, fewer than two rows are held after the edge, no bank's credit count
is at or above ``THRESHOLD``, and fewer than 64 loads of port p are
outstanding after the edge. Because the row count comes from the next state of
the queue, the skid row never overflows, and ``ready`` never depends on the
same cycle's ``valid``.

3.2 Skew unit
-------------

The skew unit registers, for every slot of the row, the bank
(``addr[4:0] + addr[9:5] + addr[13:10]``, modulo 32), the row (``addr[13:5]``)
and a one-hot bank decode. For the launch check it also registers each slot's
rank, which is the number of valid lower slots of the row that address the same
bank (0 to 7), a flag for each lower slot of the same bank, and the number of
the row's requests for each bank.

3.3 Credits and launch
----------------------

The launch unit keeps, for each bank b, the number ``E_b`` of credits held by
requests of earlier rows that the bank has not yet reported dequeued. It is
kept as the count of free credits, ``QUEUE_DEPTH - E_b``, in five bits.
``E_b`` can fall to -7, because dequeue pulses for slots already launched from
the current row can arrive while a later slot of the row is held. The unit
keeps registered flags ``fit_b[k] = (E_b < QUEUE_DEPTH - k)`` for k = 0 to 7,
so a slot of rank r for bank b fits when ``fit_b[r]`` is set and no adder sits
in the loop.

A bank queue takes at most two requests per cycle (``BANK_WRITES`` = 2 in
``vmem_pkg``). A slot is therefore also held while two lower slots of its bank
are still waiting in the skew stage. In each cycle the unit launches the
longest prefix, in port order, of valid slots not yet launched that fit and are
not held by that rule. Launched slots are cleared and the skew stage keeps
them empty. The stage takes the next row only when all its valid slots have
launched, and ``E_b`` then grows by the row's count for bank b.

A row is launched in parts whenever three or more of its requests go to one
bank, and whenever credits run short. Eight requests to one bank in one row
launch two at a time over four cycles. The rows behind a held row wait, and
``ready`` of every port falls one cycle after a row is held, so a held row
delays the requests of every port. The Denbigh-VMEM Interface Specification,
section 4.2, therefore states the latency over a window without bank
conflicts on any port. Conflict-free traffic sends each bank at most one
request per row and is never held by the rule.

A request held by a partial launch is never passed by a later request, because
no later row enters the skew stage until it has launched (finding R2). Each
dequeue pulse lowers ``E_b`` by one after two register stages on its way back
from the slice. A bank's queue never holds more entries than its credits and
cannot overflow.

This is the tightest loop of the west strip. It runs from the registered flags
and the waiting slots through a select by bank and rank, the same-bank count,
the prefix AND and the advance, to the next ``E_b`` and flags, and must be kept
to that.

3.4 Ready and threshold
-----------------------

The credit count used for the threshold, ``C_b``, is the number of requests
launched to bank b and not yet reported dequeued. It counts a request from the
edge after its launch, when the launch register holds it, until the edge at
which its dequeue pulse lowers ``E_b``, three edges after the access. The
comparison with ``THRESHOLD`` is registered, so ``ready`` follows ``C_b`` two
edges later, as the Denbigh-VMEM Interface Specification, section 3.5, times
it. ``ready`` falls for every port when any ``C_b`` is at or above
``THRESHOLD``. The register resets to ``QUEUE_DEPTH``, and a write outside 1 to
``QUEUE_DEPTH`` is clamped into that range. A write of 0 therefore cannot stop
the ports (finding R7).

The counts that decide ``ready`` are held in the west strip beside the port
registers. The loop from the 32 queue occupancies to the west edge therefore
closes inside the west strip, and only the dequeue pulses cross the die,
through their two register stages.

3.5 Load limit and tags
-----------------------

Each port counts its loads from 0 after reset with a 6-bit counter. A load's
tag is compared with the count when it is transferred, a mismatch sets the
port's bit in ``TAG_ERROR``, and the count, not ``req<p>_tag``, travels with
the load. A wrong tag therefore never stalls the port or releases wrong data
(finding R4).

Each port also keeps a 7-bit count of outstanding loads. It rises at the
transfer of a load and falls when the load's release on ``ld<p>_valid`` returns
to the west strip through one register stage. The late decrement only lowers
``ready`` early, which is safe. ``ready`` of the port falls while 64 loads are
outstanding, so no two outstanding loads of a port share a tag and the return
buffer can never be full.

3.6 Bank queues and bank controllers
------------------------------------

The slice input register samples all ``bc_`` inputs at edge 4, with only the
bank decode ahead of it. For local bank j the arrivals are the valid slots with
``bc_bank`` equal to j, in port order, and the launch rule allows at most two.
The first arrival is written at the tail and the second at the entry after it,
so the write side of each entry is a two-way select of the two arrivals. When
the queue is empty, the first arrival is offered as the head and goes to the
SRAM at edge 5 if the bank may access. It is written like the others and its
entry is freed at the same edge, which keeps the late access decision out of
the write side. Otherwise the head goes to the SRAM, if the bank may access,
and the arrivals are written behind the existing entries. A queue takes up to
two writes and one read per cycle. Its pointers and fill count are one-hot.
Each entry holds the store bit, the row and a 64-bit payload, which is the
store data or, for a load, the port and tag in its low nine bits (74 bits).

A bank may always access for a store. For a load it accesses only when the
return FIFO has room. Room is registered and is set while the FIFO's occupancy
plus the load read at the previous edge is below 3. A set grant register also
gives room, because the head has already been taken and leaves the FIFO at the
next edge. Each
access raises the bank's registered ``deq_pulse`` once. The conflict counter
of the bank adds the number of arrivals in the cycle that do not go to the
SRAM directly, and a clear from the register bus wins over an increment. Eight
loads to one idle bank therefore add 7, or ``QUEUE_DEPTH`` - 1 at a depth
below 8. At a depth of 8 or more every arrival after the first finds the
queue occupied. Below that, the loads launched on returned credits reach an
empty queue (section 11.5).

A bank uses two ``fakeram_256x64`` macros. ``row[8]`` selects the macro, whose
``ce_in`` alone is raised, and ``row[7:0]`` is its address. The read word is
taken from the macro selected at edge 5 and written to the return FIFO at
edge 6 with its port and tag.

3.7 Return handover
-------------------

The return FIFO has three entries. A word written at edge 6 can leave at
edge 8 at the earliest, so it occupies the FIFO across two edges, and one more
word is on its way from the SRAM. Three entries are therefore the least that
sustain one load per cycle through a bank while the crossbar takes every word
at once. A word that waits fills the FIFO, and the bank's next load waits in
its queue.

The bank shows the valid bit and port of its two oldest words (``rt_valid``,
``rt_port``, ``rt_next_valid``, ``rt_next_port``). The valid bits leave from
registered copies of their own. The half crossbar's pick leaves the top on
``rt_grant[j]`` without a register, and the bank loads it into its grant
register beside the FIFO at the edge at which the crossbar takes the word.
In the next cycle the grant register switches ``rt_tag`` and ``rt_data`` to the
second word, and the crossbar takes the second word as the bank's candidate
(section 3.8). The grant register pops the head at the following edge. A bank
thus hands over one word per cycle and never the same word twice (finding R1),
and the word taken in the cycle after a grant carries its own tag and data
(case S4). A grant never arrives for an empty FIFO.

No path runs through the slice. ``rt_grant`` ends at the grant register, and
``rt_tag`` and ``rt_data`` leave the FIFO's registers through one multiplexer
that the grant register selects. Section 8.3 gives the budget of the loop that
the handover closes through the top.

3.8 Crossbar and merge
----------------------

The west half crossbar serves the 16 banks of slices 0, 1, 4 and 5, and the
east half those of slices 2, 3, 6 and 7. Each stands in the spine at its column
pair. For each bank the candidate word is the second word if the half picked
that bank in the previous cycle, and otherwise the oldest. The half keeps a
registered copy of its picks for that choice. For each port a round robin in
two levels, among the four banks of each slice and then among the four slices,
picks one valid candidate for that port while the port's output queue has
room. The pick loads the word (tag and data) into the output queue and goes to
the bank on ``rt_grant``.

Each half has an output queue of two entries per port. The merge of port p
takes one word per cycle from the heads of the two halves' queues for p. When
both are valid it alternates, and the other word stays in its queue. The take
of the merge depends on the other half, which stands about 250 um away, so the
second entry lets a half pick without waiting for this cycle's take. The merge
drives slice p's ``xb_`` inputs without a register, and slice p registers them
at edge 8. Without conflicts each port receives at most one word per cycle, and
the merge never holds a word.

3.9 Return buffer
-----------------

The return buffer of slice p is a ``fakeregfile_64x64`` indexed by tag, with 64
valid flip-flops, a 6-bit head pointer and the output register that drives
``ld_valid`` and ``ld_data``. In each cycle, with input word W and head h, W
goes straight to the output register when its tag equals h. Otherwise entry h
is released if it is valid, and nothing is released if it is not. On a release
the head advances and the entry's valid bit clears. A word that does not
bypass is written at ``W.tag``.

The read address in each cycle is the next head. The word for the next head is
then ready one cycle ahead, and a buffered load leaves in the cycle after the
load before it (finding R3). The read can meet the write of the same entry at one
edge, which the macro leaves undefined. The buffer therefore keeps a copy of
every written word and its address and uses the copy when the read address
equals the write address at that edge (case S2). The simulation model of the
macro returns unknown data on such a collision, which makes a missing copy
show in every test.

4 Clocks
========

The two clocks are listed below. They are asynchronous to each other, and only
the control slave and its side of the register crossing run on ``hclk``.

=========  ===========  ==========  =============  ==============================
Clock      Frequency    Period      Shift period   Drives
=========  ===========  ==========  =============  ==============================
``clk``    1.40 GHz     0.714 ns    10 ns          all core logic, both levels
``hclk``   800 MHz      1.25 ns     10 ns          control slave, fabric side
=========  ===========  ==========  =============  ==============================

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. Clock
uncertainty is 20 ps for setup and 8 ps for hold. Skew must stay within 60 ps
inside a slice and within 120 ps across the hierarchy.

4.1 Clock gating
----------------

Wide registers with an enable are clocked through ``vmem_clock_gate``, which
holds an ``ICGx1_ASAP7_75t_R`` cell. The top's flow takes its gates in LVT
before the clock tree is built (section 9.5). The cell's enable is the load condition
ORed with the domain's reset, and its test enable is ``scan_en``. Every gated
register is therefore clocked while reset is held and clears like any other
(finding R5). A gated data register without a reset is allowed only where a
reset valid bit guards it. The held fields of the register crossing never use
the wrapper (section 4.3).

4.2 Clock tree
--------------

The top's tree is built of SLVT buffers, as the slices' trees are (section
9.5). It takes each slice's clock pin as a sink with the insertion delay
of the slice's view, whose clock-tree paths run from 128 to 200 ps at SS, and
clocks the pins that much ahead of the top's registers. Every clock gate drives
a subtree of its own, which the tree builder splits into four to six leaf
buffers for a slot of the broadcast register. Gates of the DC family are kept
out of the top, because their enable setup at SS (75 to 110 ps) is twice that
of ``ICGx1`` to ``ICGx5``, and the request slots' gate enables start at the
request ports. No group is skewed on purpose. The routed arrivals of run R11,
midway between early and late, are given below by register group.

==================================  =========  ===============  ===============
Group                               Registers  SS min to max    FF min to max
==================================  =========  ===============  ===============
Request stage (port registers)      1,506      370 to 394 ps    228 to 246 ps
Skew unit                           927        373 to 383 ps    229 to 242 ps
Launch and credit unit              1,361      370 to 386 ps    228 to 242 ps
Broadcast register                  720        371 to 396 ps    228 to 239 ps
West half crossbar and merges       1,328      369 to 416 ps    221 to 263 ps
East half crossbar and merges       1,328      369 to 423 ps    226 to 265 ps
Load-data registers                 520        383 to 403 ps    236 to 253 ps
Register file and crossing          53         372 to 389 ps    229 to 236 ps
Reset pipeline                      13         374 to 396 ps    231 to 245 ps
Slice clock pins                    8          179 to 192 ps    110 to 124 ps
==================================  =========  ===============  ===============

A slice's registers are clocked 128 to 200 ps after its pin at SS, at 307 to
392 ps, so the top's registers stand within the slices' later half. The paths
into the slices (``bc_``, ``xb_``) lose what the paths out of them (``rt_``,
``ld_``, ``deq_``, ``reg_``) gain, and both directions close with the repair of
section 8.4, so no group takes a planned offset. The own skew check reports
the earliest and latest register of each group across both levels.

The eco stage's last step on the routed top may change the threshold flavour
of clock buffers and gates, never their size, place or wires: port registers
later than 28 ps past the mean get faster cells on their clock path, so that
they stay within the 35.7 ps that sign-off allows, and an end that stays
within 10 ps of setup after its data cells are at their fastest may get a
slower flavour on its capture clock path or a faster one on its launch clock
path, where no other end loses and hold stays at 5 ps or above in both modes.
These are small, local offsets (a flavour step of one buffer is 5 to 12 ps),
not a planned skew of a group.

4.3 Register crossing
---------------------

Register accesses cross between the domains with a four-phase handshake of
levels. The steps are listed below.

#. For a legal register transfer the slave loads the held address and write
   bit at the address phase. At the next ``hclk`` edge it loads the held write
   data and raises ``req_f``.
#. The core synchronizes ``req_f`` with two flip-flops. When it sees the
   request with ``ack_c`` low it starts the access. When the access is done it
   loads the held read data and raises ``ack_c`` at one edge.
#. The slave synchronizes ``ack_c``. On seeing it, the slave ends the transfer
   with OKAY and the held read data, and drops ``req_f``.
#. The core drops ``ack_c`` once it sees ``req_f`` low, and the slave starts a
   new request only when it sees ``ack_c`` low.

A core flip-flop ``core_up`` is 0 in core reset and 1 otherwise, and is
synchronized into ``hclk``. When the slave sees it low as a data phase starts,
or while it waits with the acknowledge low, it ends the transfer with ERROR and
drops ``req_f``. A seen acknowledge takes priority over a low ``core_up``.

The held fields (address, write bit and write data in the fabric domain, read
data in the core domain) are plain enable flip-flops with no reset and no clock
gate. A reset of either domain therefore never changes them, and a request or
acknowledge always arrives with its own data (finding R6 and case S3).

THRESHOLD, TAG_ERROR and CONFIG are read and written in the west strip, and
such an access loads the held read data and raises ``ack_c`` at the edge at
which it starts. ``CONFLICT[b]`` is reached over a register bus to slice
b mod 8, local bank b div 8. The core registers the command at the start edge,
the slice samples it at the next edge and answers with ``reg_rvalid`` one edge
later, and the core ORs the slices' read data, each gated by its
``reg_rvalid``, into the held read data at the third edge, where it also
raises ``ack_c``. The reset lengths of section 5.1 allow every register access
up to four ``clk`` edges from its start to ``ack_c``.

The synchronizers are ``vmem_sync`` instances. The paths into their first
stage and from the core's held read data into the fabric domain are limited
to one core period (714 ps) with a maximum delay that ignores clock latency.
The paths from the fabric's held fields into the core domain run through the
core's register decode across the west strip and are limited to one and a
half core periods (1,071 ps). Every hold check of a crossing is cut. The
receiver uses the held fields at least two of its edges after the flag that
announces them, that is at least 1,428 ps later in the core and 2,500 ps in
the fabric, so each bound leaves at least half a period of the receiving
clock as margin. Run R4 found the core's decode paths 74 ps over the former
bound of one core period.

5 Resets
========

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
asserted asynchronously and released synchronously. The ASAP7 scan flip-flops
have no asynchronous reset, so nearly every flip-flop resets synchronously from
a synchronized reset. Only the reset structure itself uses flip-flops with an
asynchronous reset (``DFFASRHQNx1``). They are listed below.

=================================  ===========  =============  ====================  ==============================
Flip-flops                         Count        Cleared by     Released by           Drives
=================================  ===========  =============  ====================  ==============================
``u_core_reset_sync``              2            ``rst_n``      ``clk``, two stages   the core reset of the west
                                                                                     strip and the broadcast
                                                                                     register
``u_request_reset_sync``           2            ``rst_n``      ``clk``, two stages   the gate of ``req<p>_ready``
``u_load_reset_sync``              2            ``rst_n``      ``clk``, two stages   the gate of ``ld<p>_valid``
``u_fabric_reset_sync``            2            ``hresetn``    ``hclk``, two stages  the control slave
reset pipeline, first stage        1            ``rst_n``      core reset            the slice stages
total                              9
=================================  ===========  =============  ====================  ==============================

The core synchronizer and the reset pipeline's first stage stand in the west
strip beside the control slave, and the fabric synchronizer beside the
``hresetn`` pin. The request-port synchronizer stands in the west strip at
y 143 um and the load-port synchronizer in the east strip at y 232 um, near
the middle of their ports. Each one's output inverters stand beside it, and
its eight port gates hang on a north and a south trunk, each driven by a
``BUFx16f`` beside it. Every port gate, at its strongest SLVT drive, stands
beside its pin and drives a ``BUFx12f`` port buffer alone, and a copy of it
drives the core's own loads. ``rst_n`` enters on the north edge at x 190 um
and reaches each of the three groups over repeaters of its own, down to the
north strip, along it and down the group's strip, at most 100 um apart. The wire from ``rst_n`` to every
flip-flop that it clears is limited to one core period, so all release in the
same or adjacent cycles.

Each far region of the top (each half crossbar, the merges and the load-data
registers) takes its reset from a pipeline stage of its own, and each slice
from a stage beside it, so no reset crosses the die within a cycle. These 12
stages are plain scan flip-flops clocked by ``clk``. The region stages follow
the core reset and the slice stages follow the first stage, which ``rst_n``
clears at once beside its pin. The regions and slices therefore enter reset at
the first ``clk`` edge after ``rst_n`` falls, and are released one edge
(regions) and two edges (slices) after the top. The request-port and
load-port synchronizers drive only the gates of ``req<p>_ready`` and
``ld<p>_valid``, which therefore fall as soon as ``rst_n`` is asserted, with
no path from the main reset tree. Transfers are taken from the gated
``ready``, because the request-port and core synchronizers may release one
cycle apart. What each reset does at the ports is given in the Denbigh-VMEM
Interface Specification, section 8.

The fall must reach each port within the period less the port's output budget
(section 8.1), so that the receiver sees it at the second edge after the
reset is asserted. The bounds are listed below. The constraints time these
paths through the synchronizers' clear arcs.

==========================================  ==============  ==============
Path                                        Base revision   Late revision
==========================================  ==============  ==============
``rst_n`` to ``ld<p>_valid``                428 ps          357 ps
``rst_n`` to ``req<p>_ready``               393 ps          321 ps
``hresetn`` to ``hreadyout`` and ``hresp``  750 ps          750 ps
==========================================  ==============  ==============

From the pin at x 190 um, the load-port synchronizer lies about 400 um of
wire away and the request-port synchronizer about 370 um. At about 30 ps
for each 100 um of repeated wire, 70 to 90 ps through the clear arc of the
``DFFASRHQNx1``, and 120 to 150 ps through the output inverters, a trunk,
the gate and the port buffer, both paths take 320 to 360 ps at SS. In the
base of the make signoff run of commit c547169 (run R34) the latest port
is reached in 348.7 ps (``ld4_valid``) and 320.6 ps (``req0_ready``),
which meets the base revision's bounds by 79.3 ps and 72.4 ps. The late
revision's ECO moves the gate and port buffer of ``ld4_valid`` towards its
late pin on the north edge, takes out a repair buffer that lay off the way
to the load-port trunk and leaves the drives of the gates on the trunks as
the base has them; every late bound is then met, ``req0_ready`` by
0.56 ps and ports 4 to 7 by 18.6 ps or more (run L15). A pin nearer the
west edge shortens one path by as much as it lengthens the other.

5.1 Minimum lengths
-------------------

Each reset must be held low for at least 16 ``clk`` cycles and at least 8
``hclk`` cycles. The lengths follow from the chains of events that a reset must
complete while it is held. The table lists each chain as a count of ``clk``
and ``hclk`` edges. A synchronizer is counted as three edges, one for the edge
that may miss the change and one for each stage.

=====  ===========  ============================================================  ===  ====
Chain  Reset        Events                                                        clk  hclk
=====  ===========  ============================================================  ===  ====
A      ``rst_n``    top core flip-flops clear (the synchronizer asserts at once)  1    0
B      ``rst_n``    the pipeline stages set at the first edge, then the slices    2    0
                    and the far regions of the top clear
C      ``rst_n``    ``core_up`` clears, the slave's synchronizer sees it, and     1    4
                    the slave drops a waiting ``req_f`` with an ERROR
D      ``hresetn``  fabric flip-flops clear                                       0    1
E      ``hresetn``  ``req_f`` clears, the core's synchronizer sees it, an         8    1
                    access started at the last edge that saw the request
                    raises ``ack_c`` up to four edges later, and ``ack_c``
                    falls at the next edge
=====  ===========  ============================================================  ===  ====

Chain C must end before the core's request synchronizer leaves reset, or the
core would perform the old request again after reset. Chain E must end before
the slave's acknowledge synchronizer leaves reset, or the slave would take a
stale acknowledge for its next request and end it with OKAY and the old data.
The release adds two edges of margin to both, which the derivation ignores.
Clock gates add no edge, because the reset opens them.

No chain has more than 8 ``clk`` edges and 4 ``hclk`` edges. A chain of a
``clk`` edges and b ``hclk`` edges lasts at most a * Tclk + b * Thclk, which is
never more than twice the larger of the two terms. A length of twice the
largest counts, 16 ``clk`` cycles and 8 ``hclk`` cycles, therefore covers every
chain at any ratio of the two clocks. At the functional clocks these are
11.4 ns and 10 ns.

5.2 Release
-----------

Let R be the first ``clk`` edge at which a released ``rst_n`` is high. The
synchronizer releases the top's core logic after edge R+1, and ``ready`` can
first be high in the cycle after edge R+2. The far regions of the top leave
reset after edge R+2 and the slices after edge R+3. The first request that can
be transferred (at edge R+3) reaches a slice at edge R+7. The slave sees
``core_up`` high within about 4 ``clk`` and 3 ``hclk`` edges (6.6 ns at the
functional clocks). Every register access whose address phase comes at least
8 ``hclk`` cycles (10 ns) after ``rst_n`` rises therefore ends with OKAY.

When ``hresetn`` rises, the fabric side leaves reset at the second ``hclk``
edge and samples its first address phase at the third.

6 Modes and scan
================

The block has two modes. In ``func``, ``scan_en`` is 0 and both clocks run at
their functional frequencies. In ``scan_shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Scan is full, and every clock gate passes the clock
while ``scan_en`` is 1.

The functional constraints hold ``scan_en`` at 0. The shift constraints do
not hold it at 1 but time it as a scan input with the budget of section 8, so
that its tree to every scan flip-flop and clock gate is checked at 10 ns, and
both inputs of each flip-flop are timed in that mode. The slice's timing
model carries setup and hold checks on ``scan_en`` for the same reason.

The top has eleven chains and each slice has two. The table below gives the
top chains. No chain mixes ``clk`` and ``hclk`` flip-flops, so the two clocks
need no phase relation while shifting. The nine flip-flops with an asynchronous
reset of section 5 stay off the chains, because their cell has no scan
version. The scan stage of the layout flow counts them and stops on any other
flip-flop that it cannot swap.

==========  ==========================================================  =======
Chain       Content                                                     Clock
==========  ==========================================================  =======
0 to 7      chain s runs through slice s, its chain 0 and then chain 1  ``clk``
8 and 9     the top's core flip-flops, split by location into two       ``clk``
            chains of equal length
10          the top's fabric flip-flops                                 ``hclk``
==========  ==========================================================  =======

``scan_out`` is tied to 0 in the RTL, and the chains are stitched after the
first global placement in the order of the flip-flops' locations.

7 Memories
==========

The two macros are listed below. The sizes come from the macros' abstracts and
the timing from their Liberty.

======================  =============  ======  ===========  =========  ===============
Macro                   Size (um)      Pins    Clock to Q   Setup      Use
======================  =============  ======  ===========  =========  ===============
``fakeram_256x64``      16.72 x 42.00  M4      218 ps       50 ps      64, two per bank
``fakeregfile_64x64``   8.36 x 28.00   M4      218 ps       50 ps      8, one per slice
======================  =============  ======  ===========  =========  ===============

Both macros have typical Liberty only. Every figure that rests on them is an
estimate, and their timing arcs are derated by 10% at every corner (later for
setup, earlier for hold). The derated clock to Q of 240 ps leaves about 450 ps
of the cycle from edge 5 to edge 6 for the row-half select, the wire to the
return FIFO and its setup.

The platform's model of the 256x64 macro ORs written data into the word, and
its model of the 64x64 macro has the ports of a single-port memory. The
project therefore simulates both with its own behavioural models, which are
never synthesized. Synthesis reads the macros' Liberty. Both macros of the
return buffer use ``clk`` for reading and writing, and its write mask is tied
to all ones.

The macro instances keep stable names, because the floorplan finds them by
name. The banks are ``u_bank0`` to ``u_bank3`` in the slice, each with
``u_ram/u_ram_lo`` and ``u_ram/u_ram_hi``, and the return buffer's macro is
``u_return/u_ram/u_ram``.

8 Timing budgets
================

8.1 Top ports
-------------

The budgets at the top's ports are listed below. A budget is the external delay
that the port's path outside the block may use. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

=========================  ======  ==============  =============  ===============
Ports                      Mode    Base revision   Late revision  Fraction
=========================  ======  ==============  =============  ===============
``req<p>_*`` inputs        func    321 ps          393 ps         45% / 55%
``req<p>_ready``           func    321 ps          393 ps         45% / 55%
``ld<p>_*`` outputs        func    286 ps          357 ps         40% / 50%
AHB-Lite ports             func    500 ps          500 ps         40% of 1.25 ns
scan chains 0 to 9         func    286 ps          286 ps         40% of 0.714 ns
scan chain 10              func    500 ps          500 ps         40% of 1.25 ns
all ports                  shift   4 ns            4 ns           40% of 10 ns
=========================  ======  ==============  =============  ===============

The base revision closes to its own budgets. From release 1.1 it is built
for the late budgets too (section 9.5): timed against them before the ECO,
its request inputs meet them at SS, and the late revision's ECO closes
every budget, the reset assertion bounds among them (run L15, section 5). In release 1.0 the request
inputs missed at SS and the ECO did not close them (section 9.4). SLVT cells may be at most 32% of each level's cells, and LVT
cells are unrestricted.

8.2 Slice ports
---------------

Every slice input goes to registers inside the slice and every output comes
from registers. ``rt_tag`` and ``rt_data`` pass one multiplexer after their
registers, selected by the bank's grant register. The slice's budgets below
are its external delays, that is the top's share of each path that crosses
the slice edge. The slice keeps the period less 20 ps of uncertainty less that
share. The top's parts are slow-corner estimates with LVT cells of 47 ps from
clock to output, about 65 ps for each 100 um of buffered M6 wire and 17 ps of
setup.

===========================================  ====  ============  ======  ===============================================
Ports                                        Dir   Top share     Slice   Top part of the path (estimate)
===========================================  ====  ============  ======  ===============================================
``bc_*``, ``reg_sel``, ``reg_bank``,         in    500 ps (70%)  194 ps  broadcast register (400 um, eight slices) or
``reg_clear``                                                            register file (500 um), 370 ps
``xb_*``                                     in    500 ps (70%)  194 ps  half-crossbar output queue, merge, up to
                                                                         300 um, 300 ps
``rt_grant``                                 in    600 ps (84%)  94 ps   bank candidates in, round robin, pick back,
                                                                         two wires of up to 120 um, 560 ps
``rst``                                      in    357 ps (50%)  337 ps  reset pipeline stage beside the slice, 100 ps
``deq_pulse``, ``rt_tag``, ``rt_data``,      out   500 ps (70%)  194 ps  up to 500 um, the register file's read-data
``ld_*``, ``reg_rdata``, ``reg_rvalid``                                  OR, setup, 440 ps
``rt_valid``, ``rt_port``,                   out   550 ps (77%)  144 ps  the half crossbar's round robin, 500 ps
``rt_next_valid``, ``rt_next_port``
``scan_en``, ``scan_in``, ``scan_out``       both  286 ps (40%)  408 ps  40% of the period
===========================================  ====  ============  ======  ===============================================

Inputs reach the slice's input registers through at most a bank decode, and
``rt_grant`` feeds one register per bank beside its pin, so the slice needs
little beyond a port buffer and setup there. Registered outputs likewise need
only clock to output, a short wire and a port buffer. The reset fans out to
every register and clock gate of the slice, and a gate's enable is checked
ahead of the register clocks, so the reset gets a larger share. In
``scan_shift`` every slice port takes 40% of the 10 ns period.

8.3 Return handover loop
------------------------

The return handover closes a loop through the top in one cycle. It starts at
the bank's candidate registers (``rt_valid``, ``rt_port``, ``rt_next_valid``,
``rt_next_port``), runs through the half crossbar's request decode, its
two-level round robin and the pick, and ends at the bank's grant register
behind ``rt_grant``. The same pick selects the word among the 16 banks'
``rt_tag`` and ``rt_data`` into the output queue. Because both ends of the loop
stand beside their pins, the slice keeps only 144 ps at the candidate outputs
and 94 ps at ``rt_grant``, and the top takes 550 ps and 600 ps of the two
paths. Each share is checked at its own level, and the flat timing across the
hierarchy checks the whole loop.

At placement of the top (top placement runs, run T13) this loop holds the worst
path, -36.6 ps, which misses the placement bar of -36 ps by 0.6 ps. The
placer's seed alone moves that result by about 80 ps, so the loop's margin is
not yet established. The stage from the banks to the half crossbars is the
longest wire stage of the top, and it sets where the half crossbars stand.

8.4 Wires across the die
------------------------

The buses that cross the die run up to 480 um, from the broadcast register to
the far slices and from the slices to the east strip. Their budgets hold only
if repair before routing sees their real wires, so the top estimates signal
wires from the extraction rules. An estimate from M6's per-length figure read
the broadcast path 31 ps inside the period on the clock-tree database, where
the routed wires missed it by 157 ps. Setup is repaired again on global
routes, where long late nets may take up to twice the least width, and once
more on extracted wires with a margin of 20 ps. In run R11 the broadcast to
slice 7 (446 um) takes 238 ps in buffers and 133 ps in wire, which is 0.81 ns
per mm against 1.14 ns per mm in run R6, and it meets the 500 ps share with
16 ps to spare (run record "Top runs R7 to R15: wire estimates and the
buses").

9 Floorplan
============

9.1 Outline and regions
-----------------------

The die is 508.36 um wide and 322.65 um tall (1.58 to 1, 164,021 um2). It
lies between the address generators to the west and the register file to the
east. The slice's outline is set by its utilization, so the spine takes the
height that brings the die to about 1.6 to 1. The regions are listed below.

============  ==========================================  ==================================================
Region        Size                                        Content
============  ==========================================  ==================================================
Slices        4 columns by 2 rows, each 115.02 x 136.62   slices 0 to 3 in the south row, 4 to 7 in the
              um, channels of about 8 um between columns  north row
West strip    12.1 um wide, full height                   request stage, skew unit, launch and credit unit,
                                                          control slave, reset synchronizers of the west
                                                          edge
Spine         44.01 um tall, between the rows             broadcast register at the west end, half crossbars
                                                          at the column pairs, merges, register bus
East strip    12.15 um wide, full height                  load-data registers beside their pins, the
                                                          load-port reset synchronizer
North strip   5.13 um tall                                clock and scan buffers, ``rst_n`` repeaters to the
                                                          west and east strips, room for the late change
============  ==========================================  ==================================================

Every slice faces the spine with its pin edge. The south row is mirrored about
x, and columns 1 and 3 are also mirrored about y, so that the return pins of
every slice face its half crossbar. The slices of the south row are placed MX
in columns 0 and 2 and R180 in columns 1 and 3, and those of the north row R0
and MY. Soft blockages keep global placement out of the channels and the north
strip, which take only repair buffers. A soft blockage over the east strip
keeps the east half crossbar's output queues in the spine, so that their words
do not cross column 3 twice.

The slices stand on a 0.144 um grid, the common multiple of the M3 and M5
track pitches, so the strips and channels differ from their nominal sizes by a
few tens of nanometres. The width adds up as
12.096 + 4 x 115.02 + 24.03 + 12.15 = 508.356 um, where 24.03 um are the
three channels, and the height as 0.27 + 2 x 136.62 + 44.01 + 5.13 = 322.65 um,
where 0.27 um is the row margin at the south edge.

9.2 Slice
---------

The slice die is 115.02 x 136.62 um with a core of 113.94 x 135.54 um. It is
at 62.1% utilization at floorplan and at about 67.5% after placement. The
eight bank macros stand upright in a block of four facing pairs against the
north edge, which is the edge away from the spine in the slice's own frame.
Column c and row r of the block hold bank 2r + c. ``u_ram_lo`` is placed MY on
the west side of each pair and ``u_ram_hi`` R0 on the east side, and their pins
face a channel of 12 um. A pair is 16.72 + 12 + 16.72 = 45.44 um wide, so the
block takes about 91 x 84 um, or 93 x 87 um with its halos. East of the block
a soft blockage keeps cells within 42 um of the block's south edge, which
eases congestion in the narrow strip there. The return buffer stands near the
spine edge, 10 um above it, with its pins facing west into a 5 um channel of
its own. The slice routes signals on M2 to M5.

All slice pins except ``clk`` lie on the spine edge, which is the south edge
in the slice's own frame, on M3 and M5. They run from west to east in four
groups, each taking a stretch in proportion to its pin count: the broadcast
(``bc_``), the return (``rt_`` and ``deq_``), the load (``xb_`` and ``ld_``) and
the control (``reg_``, ``rst`` and ``scan_``). The return group puts the lanes
of banks 0 and 2, the west column of the block, first. ``clk`` enters in the
gap after the broadcast group, near the middle of the edge. The abstract
allows mirroring about x and y, which section 9.1 uses.

9.3 Pins
--------

The top's pins are placed as listed below.

=============================  ======  ============================================
Pins                           Edge    Placement
=============================  ======  ============================================
``req<p>_*``                   west    port 0 at the south end, in port order
AHB-Lite, ``hresetn``          west    north of the request ports
``ld<p>_*``                    east    port order from the south, ports 4 to 7 in
                                       the northernmost 80 um
``clk``                        north   at the middle of the edge
``rst_n``                      north   at x 190 um (section 5)
``hclk``, ``scan_*``           north   west half
=============================  ======  ============================================

The top routes signals to M7 over the slices, and M8 and M9 carry only power.

9.4 Provision for the late change
---------------------------------

In the late revision load-data ports 4 to 7 move, in order, to the eastmost
80 um of the north edge, and the request and load-data budgets tighten to
393 ps and 357 ps. The change is an ECO on the routed top with the clock tree,
the flip-flops and the RTL frozen, so no port register can move. The base is
built for the moved ports. Ports 4 to 7 sit in the northernmost 80 um of the
east edge, and their 260 output registers and clock leaves stand at the
north-east corner from the start, held beside their pins by the placement
flow. The ECO then only moves pins and adds buffers, for which the north strip
keeps room (finding R8). The moved ports met their 357 ps with 4.4 ps in hand
at SS in release 1.0 (run L7), with at least 37.1 ps in release 1.1 (run
L11, on the base of section 9.5), and in run L15 on their data and, once
the ECO has moved the gate and port buffer of ``ld4_valid``, on their reset
assertion bound (section 5).

The base was not ready for the request budget. Its flow held the request
inputs and ``req<p>_ready`` to 321 ps alone, and nothing held the request
stage's cones to 393 ps. Timed against the late budgets, the top of run R6
missed by 66.5 ps at SS on 404 request-input ends (run L1), about the 72 ps
that the tighter budget takes away. Run L1 was not repeated on the top of run
R18, which release 1.0 signs off. On that top the ECO leaves the request
inputs 26.4 ps short at SS on 37 ends (run L7). The causes lie in the base.

* In the request stage's RTL ``req<p>_valid`` enters each cone at its start.
  A port's transfer is the AND of ``req<p>_valid`` and its ready register,
  and the OR of the eight transfers, whose ports' pins span about 230 um of
  the west edge (Denbigh-VMEM Integration Notes, section 6), feeds every
  port's next ``ready``. The outstanding-load count adds the load transfer as
  its carry-in, and the slot clock-gate enables come straight from the
  transfer. The tag counters' paths run through a chain of six AND2 gates
  that ``req<p>_valid`` enters first (runs L3 to L5).
* The top's clock tree is the tree builder's stock build, with no group
  skewed (section 4.2). It clocks the slot clock gates 133.3 to 136.5 ps and
  the request stage's registers 58.7 to 64.4 ps before the register to which
  the port delays refer (run L5, on the top of commit 340b8d6), out of the
  301 ps that a port path has at the late budget.
* The top's tree is built of LVT buffers and the slices' trees of SLVT
  buffers. The skew across the hierarchy reads 102.8 ps at SS against 68.9 ps
  at TT and 66.3 ps at FF (own skew check on slice run 29 and top run R18).

Sign-off's frozen check keeps the clock tree's cells and places, and allows
sizes, buffers, inverter pairs, cloned gates and swaps of like pins in the
logic. Runs L2 to L7 tried sizing, buffering, the optimizer, a give-back step
and the return of SLVT cells to LVT. They tried no cloned gates, swaps of like
pins or cell moves of their own, so they do not show whether an ECO alone can
close the request inputs.

9.5 Base built for the late budgets
-----------------------------------

From release 1.1 the base top is built for both revisions' budgets, so that
the late ECO only moves pins and mends what the move breaks. The changes
and their reasons are listed below. Runs R19 to R22 record their effect
(run record "Top runs R19 to R22: the base rebuilt for the late budgets").

=============================  ===============================================
Change                         Reason
=============================  ===============================================
Request stage RTL:             Run L7's sign-off report. Every failing end
``req<p>_valid`` enters each   lay nine to twelve gates behind
cone in its last gate. The     ``req<p>_valid``, which entered each cone at
next ready is worked out for   its start, and the OR of the eight transfers
no transfer, a transfer at     fed every port's next ready.
another port and a load at
this port, and the push
selects last. The
outstanding count selects
between ``remaining`` and
``remaining + 1``.
Request stage RTL: a clock     A gate with a subtree of leaf buffers below it
gate for each third of a       is clocked that much before its registers. The
slot's write data and one for  slot gates of release 1.0 stood 133 to 136 ps
its store bit, tag and         before the reference register, with enables
address, on each slot side     from the ports, and a gate whose registers
                               spanned two fields still had a buffer below
                               it (run R25).
Implementation constraints     The late change. Synthesis and every stage up
with the late budgets          to the eco time the request ports at 393 ps
                               and the load-data outputs at 357 ps, the
                               tighter of the two revisions' budgets. The
                               final stage, the block's views and sign-off
                               use the base's.
Clock tree of SLVT buffers     The slices' trees are SLVT. With an LVT top
                               tree the skew across the hierarchy read
                               102.8 ps at SS against 66 to 69 ps at TT and
                               FF (release 1.0).
The top's clock gates in LVT   The wrapper's RVT gate takes 58 to 66 ps of
before and after the tree      enable setup at SS, against 41 to 45 ps in LVT,
                               and the tree builder sizes gates into RVT.
=============================  ===============================================

Every register keeps its name, and ``make equivalence-rtl`` proves the
request stage equal to that of release 1.0 with the equivalence tool, in
both directions and register by register. The request pins keep their
places (section 9.3). No group of the tree is skewed on purpose, and after
the tree the request stage's registers stand within 12 ps of the mean
arrival (run R26: -3.8 to +11.8 ps). Timed against the late budgets before
any ECO, run R26 meets the request inputs with 7.4 ps in hand at SS, the
ready outputs with 38.3 ps and the load-data outputs with 73.0 ps.

In the make signoff run of commit c547169 the base top (run R34) reads SS
setup +10.4 ps and hold +5.9 ps at FF, and the late ECO on it (run L15)
changed 0.27% of the top's instances; the late revision meets every setup
end at SS, the request inputs and the reset assertion paths among them
(+0.56 ps at worst). The skew across the
hierarchy reads 98.9 ps at SS against 77.1 ps at TT and 68.5 ps at FF (own
skew check); it grows at SS more than at the other corners, by about 22 ps,
as in release 1.1 (87.8 ps against 63.4 ps).

10 Power
========

Slices carry M1 and M2 rails and M5 straps (21 per rail, 0.12 um wide, on a
5.4 um pitch). An M5 strap of that width has 3.86 ohm per um, so each strap
must be fed along its whole length. Fed only over the half away from the
pin edge, as the top's grid fed it up to run R15, the 64 um of strap next to
the pin edge carry about 2.3 mA to their cells over 247 ohm, which leaves
the cells at the pin edge some 280 mV (40%) short by hand count (run record
"Top run G4: feeds along the whole slice"). Neither level's analysis showed
it: the slice's took each whole strap as its supply, and the top's fed each
strap's current in at the strap's mid-height.

The slice's supply pins are therefore feed pads, not whole straps: pieces of
each strap 1.6 um long, centred every 10.8 um along it (VDD from 5.4 um and
VSS from 2.8 um above the pin edge), and every 5.4 um over the return buffer,
whose current enters a single pair of straps. The top lands one stack of
the pad's rail on each pad, from an M8 strap of 1.6 um that runs across the
die over each pair of pads, bus bands included; both rows face the spine
with their pin edge, so one list of pads serves both. Each stack from M5 to
M8 keeps eight rows of cuts, which holds its M6 patch to 614 nm against the
640 nm limit on that layer's width. The top's M9 pairs stand on the 10.8 um
pitch, so that no M8 run from a pad to its rail's M9 strap is longer than
5.4 um, and the M9 straps are the block's supply pins. The spine takes five
M8 pairs, through which the channels' M5 straps reach M8, and a VSS foot
strap runs across the die along the spine's north edge, for the spine's
north rows and the feet of the channels. The top's own M5 pairs
in the strips and channels reach M8 only outside the bus bands, whose M6
they would otherwise close.

Both levels' drop analyses then agree with the metal: the slice's takes its
supply at the pads alone, and the top's takes each pad's share of the
slice's current in where its stack lands.

Static IR drop may be at most 2% per rail. It is split as 1% in the slice, from
its M5 supply pins to every cell and macro, and 1% in the top, from its M9
straps to the slices' pins and its own cells. At 0.63 V each share is 6.3 mV.
The analysis counts 2.5 mW per 256x64 macro and 1.2 mW per 64x64 macro, which
gives the macro budget below. The logic's current is taken from the activity
of the sustained workload run.

==============================  =========  ==========  ==============
Macro load                      Power      Current     Count
==============================  =========  ==========  ==============
one ``fakeram_256x64``          2.5 mW     4.0 mA      64
one ``fakeregfile_64x64``       1.2 mW     1.9 mA      8
macro block of one slice        20.0 mW    31.7 mA     8 macros
all macros of one slice         21.2 mW    33.7 mA     9 macros
all macros of the block         169.6 mW   269 mA      72 macros
==============================  =========  ==========  ==============

Currents are at 0.63 V. Each slice's macro block draws 31.7 mA over about
91 x 84 um, and the logic near the pin edge draws the rest; the pads feed
both where they draw.

11 Sizes and margins
====================

The sizes below are derived from the structure, the cell library and the first
synthesis and placement of both levels. Figures that rest on the macros'
abstracts or their typical-only Liberty are estimates, and so are all figures
marked as such.

11.1 Cells
----------

The counts below come from synthesis and layout at ``QUEUE_DEPTH`` = 16
(slice run 26 and top run R6). The slice's count after layout includes
repair buffers, the clock tree and the scan flip-flops, and excludes tap and
fill cells.

============  ==============  ============  ==========  ==================
Level         Synthesized     After layout  Instances   After layout, all
============  ==============  ============  ==========  ==================
Slice         22,150          28,903        8           231,224
Top           about 35,000    63,124        1           63,124
Block                                                   about 294,350
============  ==============  ============  ==========  ==================

The plan estimated 33,000 cells per slice and 30,000 for the top, 294,000 in
all against an intended 295,000, and set ``QUEUE_DEPTH`` after the first
synthesis to come nearest that total. A slice falls short because most of the
plan's 17,000 queue cells were the eight-write network. At depth 12 the slice
synthesized to 29,285 cells with eight writes and to 18,601 with two, so the
eight-way write select took 10,684 cells, 63% of the queue's planned figure.
From depth 12 to 16 the two-write slice grows by 3,555 cells, about 890 per
step, which is four 74-bit entries with their two-way write select, against
the 1,550 per step that the plan derived for eight writes. The bank queues at
depth 16 therefore come to about 17,000 - 10,684 + 3,555 = 9,900 cells
(estimate, section 1.2).

At the top of the legal range the block comes to about 8 x 28,900 + 63,100
= 294,350 cells after layout, 650 below the intended 295,000.
``QUEUE_DEPTH`` is therefore 16, the legal depth nearest the intended total.
No logic was added to reach a size. The top is almost twice the plan's
figure, and most of its growth from synthesis is repair and hold buffering of
its long wires.

11.2 Area and utilization
-------------------------

Utilization counts cells, macros and tap cells over the region's rows. In the
slice, synthesis gives 3,735 um2 of cells beside 5,852 um2 of macros, which
puts the core of 113.94 x 135.54 um (15,443 um2) at 62.1% at floorplan, and
the routed slice of run 26 stands at 69.8%. The top's regions are listed below
with the utilization of placement T12, measured on the earlier outline with a
16.2 um spine and a 6.2 um east strip. Their figures on the present outline
were not measured region by region.

==========================  ==========================  ===============================
Region                      Size                        Utilization at placement T12
==========================  ==========================  ===============================
West strip                  12.1 um wide, full height   58%
Spine                       44.01 um tall               60% (at 16.2 um)
East strip                  12.15 um wide, full height  28% (at 6.2 um)
Channels                    about 8 um wide             3%
North strip                 5.13 um tall                about 0.5%
==========================  ==========================  ===============================

The macro block with its halos takes 93 x 87 um of the slice core, which
leaves about 7,350 um2 beside it and toward the spine for the slice's logic.

11.3 Bandwidth
--------------

Eight ports of 8 bytes at 1.40 GHz give 8 x 8 bytes x 1.4 GHz = 89.6 GB/s. A
32-element vector with unit stride, or a power-of-two stride up to 512 words,
whose base is a multiple of 32 strides, touches 32 distinct banks. Eight
consecutive elements per cycle then reach eight distinct banks, and each bank
receives one request every four cycles.

11.4 Latency
------------

When no bank conflict occurs in the window given in the Denbigh-VMEM
Interface Specification, section 4.2, a load is on its port 11 cycles after it
is accepted (section 2). The limit of 12 cycles leaves one cycle. The window
covers every port, because a row held by the launch rule of section 3.3 delays
the rows behind it on all ports. The return buffer adds no delay beyond tag
order.

11.5 Credit loop and queue depth
--------------------------------

A credit taken by a launch is free again only after the access and the return
of its dequeue pulse. The steps of that loop are listed below.

====  ============================================================
Edge  Step
====  ============================================================
2     launch, credit taken
3     broadcast register
4     slice input register
5     SRAM access of an empty queue, ``deq_pulse`` registered
6     first return register in the top
7     second return register in the top
8     ``E_b`` and its flags updated
9     first launch that can use the credit again
====  ============================================================

A credit is therefore held for 7 cycles even when the request never waits in
the queue. One access per cycle at a bank needs 7 credits for that bank, and
any depth of 7 or more sustains it. At depth 16 nine more credits remain.
Eight requests for one bank in one row launch two per cycle at edges 2 to 5,
which needs no credit to return whenever at most eight credits of that bank
are held, and they reach its SRAM at edges 5 to 12, one per cycle. The launch
rule, not the depth, sets that pace, and the queue drains one access per cycle
in any case.

At depth 4 a bank that always has work performs 4 accesses every 7 cycles
(0.57 per cycle). Eight loads for one idle bank in one row then launch two at
edges 2 and 3 and one at each of edges 9 to 12, and reach its SRAM at edges 5
to 8 and 12 to 15.
Traffic that gives each bank one request every four cycles, such as the
vectors of section 11.3, holds about 1.75 credits per bank and keeps the full
eight accesses per cycle at every legal depth. ``C_b`` holds each request for
five edges (section 3.4), so a ``THRESHOLD`` of 5 or less drops ``ready``
whenever one bank runs at one access per cycle.

11.6 Load limit
---------------

A load counts as outstanding from its transfer at edge 0 until its release,
registered at edge 10, has returned through one register stage and lowered the
count at edge 12. A port that issues one load per cycle without conflicts
therefore holds 12 outstanding loads. The limit of 64 stops such a port only
when its loads are delayed by more than 52 cycles beyond the conflict-free
latency. The 6-bit tag gives 64 buffer entries, and the limit keeps every tag
free before it is used again.

11.7 Spine tracks
-----------------

The top's horizontal buses run along the spine and in an M6 band over each
slice row next to it, with M7 drops to the slice pins (finding R9). The
broadcast register stands at the west end, so the broadcast crosses every cut
once. The busiest cut lies over column 1. The plan counted the bus wires that
cross it as below, as an upper bound.

=======================================================================  =====
Bus                                                                      Wires
=======================================================================  =====
broadcast, 656 shared bits and 8 valid bits for each of 6 slices         704
remote half crossbar to the merges, 71 bits for each of 8 ports          568
load data of slices 0, 1, 4 and 5 to the east strip, 65 bits each        260
dequeue pulses of slices 1, 2, 3, 5, 6 and 7, 4 bits each                24
register bus, 11 command wires and 33 read wires for each of 6 slices    209
total                                                                    1,765
=======================================================================  =====

The plan held the return words of each bank and the grants between a slice
and the half crossbar that it faces, so that they cross no column. M6 gives
15.6 tracks per um over the slices, so two bands of 70 um give 2,184 tracks,
and the spine adds its own tracks on M4 and M6. The routed top of run R15
used 50 to 72% of M6's tracks within 15 um of the spine and under 10% beyond
30 um. The grid's stacks onto the slices' feed pads (section 10) now stand in
the bands too, two rows of them in every 10.8 um, each closing about 0.7 um
of M6; run G4 routed without a violation with them.

The count did not hold with a spine of 16.2 um. A global route of the placed
top (run T14) found 28% of the die over capacity, worst at the spine's edge
over column 3. Net bounding boxes of that placement cross a vertical cut over
column 1 about 2,530 times and one over column 3 about 2,860 times, against
the plan's 1,765, for three reasons listed below.

* A half crossbar's cells need about 200 um of a spine of 16.2 um, so its
  return words and output queues ran along the spine across the columns (704
  and 857 return wires at the two cuts, none planned).
* M8 power straps, whose stacks to the slices' M5 close M6 across their width,
  stood in the bus bands next to the spine, because the grid script counted
  strap pairs as single straps.
* M7 is the only vertical layer over the slices, so every wire pushed out of
  the spine needs it near the pin edge.

The spine was therefore made 35.37 um tall, the bus bands were given no M8
(until run G4, section 10), and a soft blockage keeps the east half crossbar out of the east strip. Placement P4
of the top runs then globally routes without an overfull gcell edge, and the
cut over column 3 falls to about 2,070 nets.

The detailed route of that outline still left shorts at the slices' pin edges
(88 in run R4, 3,562 where the router stopped after six rounds). About three
quarters of the M7 wires that cross a pin edge belong to nets whose pins all
lie in the spine or on its pin edges. The spine being full along x, they
climb over the slices on M7, run on M6 in the first 10 um of the band and come
back, and at x 140 to 200 um and 340 to 400 um they need more M7 tracks at the
pin edge (up to 17.5 per um) than exist (15.6 per um). A spine of 44.01 um,
which keeps the phase of the rows and of the M4 and M6 tracks, brings the
densest crossings to 14.6 per um, and the top then routes without a violation.

11.8 Pins
---------

The west edge carries 696 request pins, 86 AHB-Lite pins and 2 resets, 784 in
all over 322.65 um, or one pin per 0.41 um against an M4 pitch of 0.048 um. The
260 pins of load-data ports 4 to 7 take the northernmost 80 um of the east
edge, one per 0.31 um. A slice has 1,163 pins besides ``clk`` on its 115 um
spine edge, one per 0.10 um, which uses about one in five of its 5,590 tracks
on M3 and M5.

11.9 Late change
----------------

The ECO was planned to add at most one buffer for each of the 260 moved pins,
0.5% of the top's instances against the allowed 3%. The repair of the request
inputs took more: in run L7 it changed 1.31% of the top's 59,567 instances
(78 added, 2 removed, 703 resized, 412 of them in threshold flavour only),
after its give-back step took back the changes that its ends did not need;
run L6, without that step, had changed 5.76%. On the base of release 1.1
(section 9.5) the ECO of run L11 changed 0.46%: one buffer removed and 268
cells resized, 257 of them in flavour only. On run R34 the ECO of run L15
changed 0.27%: two gates copied, one buffer removed, 151 cells resized and
one moved.

12 Protocol models
==================

Two Murphi models check ordering and flow control at the smallest size at
which requests collide. ``make model`` generates, compiles and runs them, and
fails on an error, a time-out of five minutes or a log without a verdict. Both
use the checker's deadlock detection and a progress invariant in place of its
liveness check, which was too slow. Their sizes and results are listed below.

=================  ======================================================  ==========  =====
Model              Size                                                    States      Time
=================  ======================================================  ==========  =====
Message model      2 ports, 2 banks (one per half), queue depth 2, return  1,244,208   193 s
                   FIFO of 3, 4 tags with a load limit of 4, 2-bit data
Launch model       2 ports, rows of 2 slots, 2 request rows, 2 banks,      1,310,574   171 s
                   queue depth 2, THRESHOLD 1 and 2, load limit 1
=================  ======================================================  ==========  =====

The message model takes one rule as one clock edge. It follows every load
from its credit through the bank queue, the return FIFO with its two-word
handover, the half crossbar, the merge and the return buffer, and treats any
message that a state does not expect as an error. It checks ownership, data,
order per bank, the credit count and progress. The launch model follows the
request rows, the skew stage, the launch check, the credit counts, the
returning dequeue pulses and ready, cycle by cycle. It checks that no launch
passes a waiting earlier request to the same bank, that queues never
overflow, and the bookkeeping identity ``E_b + N_b - held_b = C_b``, where
``N_b`` counts the current row's requests for bank b, ``held_b`` those still
waiting, and ``C_b`` the credits that the bank holds.

12.1 Decisions
--------------

The models settled these points, which the sections above state as rules:

* A slot's rank is fixed when its row enters the skew stage and counts every
  valid lower slot of the row to the same bank. A rank counted again over the
  slots still waiting lets the credits overflow.
* Order needs only the advance rule of section 3.3: no row enters the skew
  stage until every held request has launched. The longest-prefix rule is not
  needed for order or credits once ranks are fixed, and the design keeps it.
* The crossbar switches to a bank's second word in the cycle that its grant
  arrives, and the bank switches ``rt_tag`` and ``rt_data`` on that grant
  (section 3.7).
* The merge changes priority only when both halves hold a word for the port,
  and the west half has priority after reset.
* The outstanding-load count may fall late. Ready uses the count after the
  edge, and nothing overflows or deadlocks with the delay.

12.2 Limits of the models
-------------------------

The models leave some behaviour to the testbench. With one bank per half
the merge holds a word back for one cycle at most, so the return FIFO never
holds three words with a read in flight, and a fault in its room check goes
unseen. Round robin between banks of one half, the return buffer's
same-edge copy, conflict counters, resets and the register path are not
modelled. The launch model leaves out the return path and allows a load
limit of one, because a limit of two took about nine minutes.

12.3 Testbench cases from the models
------------------------------------

Faults planted in copies of the models gave the counterexamples below, and
each one defines a directed case for the testbench.

====  ======================================================  ===================================
Case  Fault and stimulus                                      Check
====  ======================================================  ===================================
T1    crossbar takes the oldest word again after a grant;     exactly one release of port 1, with
      port 1 loads one word alone, then the R1 sequence       its word, then the R1 releases
T2    merge drops the losing word; port 1's words meet at     port 1 releases tags 0 and 1 with
      the merge from both halves in one cycle                 their data, port 0 its word
T3    a port refills its empty skew slot after a partial      the load returns the held store's
      launch; the R2 pattern with one free credit             data
T4    room check ignores the read in flight; three west       return FIFO never above 3 entries,
      banks and the east half return words for port 0         all loads correct
T5    rank counted again over waiting slots; two loads of     no queue overflow, correct data
      one bank after a partial launch with one free credit
T6    dequeue pulse not subtracted; more than QUEUE_DEPTH     every load returns and ready stays
      single loads to one bank, each after the last           high
====  ======================================================  ===================================

With a queue depth of 16, a bank that accesses in every cycle returns a credit
in every cycle once 15 credits are in use, and T5 therefore sends its rows
while bank 16 waits on its return FIFO behind the words of port 0, as in T4.

13 RTL status
=============

RTL freeze is declared. The outlines that it fixes are given below. The slice
outline gives 62% utilization at floorplan, and the top outline follows from
the slice and the regions of section 9.1.

=====  ======================  ===========  =====================================
Level  Width x height          Die area     Derivation
=====  ======================  ===========  =====================================
slice  115.02 x 136.62 um      15,714 um2   3,735 um2 of cells and 5,852 um2 of
                                            macros in a core of 113.94 x 135.54
                                            um (62.1%)
top    508.356 x 322.65 um     164,021 um2  four slice columns, three channels
                                            and two strips across, two slice
                                            rows, the spine and the north strip
                                            up, 1.58 to 1
=====  ======================  ===========  =====================================

The top outline is 8.64 um taller than that of run R4, because the spine of
35.37 um left router shorts at the slices' pin edges (section 11.7).

The first full sign-off of the top (run R4) called for the two changes below,
which precede the freeze. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test. The one change since,
to the request stage for release 1.1, keeps every port's cycle behaviour
and every register's name, and its reason is given in section 9.5.

===================================  ============================================
Change                               Reason
===================================  ============================================
The reset pipeline's slice and       ``rst_n`` cleared them across the die, and
region stages lose their             recovery missed by 90 ps. They now follow
asynchronous clear (section 5)       the first stage and the core reset at the
                                     next ``clk`` edge, so ``rst_n`` clears only
                                     flip-flops at its pin and the load-port
                                     synchronizer.
The bank controller's grant          ``rt_grant`` is the slice's tightest input
register loses its synchronous       (about 1 ps of margin in the slice's
reset                                sign-off). The crossbar grants nothing to
                                     a bank that offers no word, which holds
                                     from the first edge of reset, so the
                                     register is low when reset ends.
===================================  ============================================

The same run found ``ld_data`` of slices 0, 1, 4 and 5 about 240 ps late at
the east strip. That layout had no timing repair on routed wires, and its
path ran through six small buffers of 100 to 145 ps each over about 450 um,
against about 65 ps per 100 um of repeated M6 wire. The load path therefore
keeps its single top stage, and a register stage at the column pairs (load
latency 12 cycles, the limit) stays in reserve should the repaired layout
still miss.
