.. ============================================================================
.. interface.rst : ports, registers and port-visible behaviour
.. ============================================================================

====================================
Denbigh-VMEM Interface Specification
====================================

1 Overview
==========

Denbigh-VMEM (module ``vmem``) is a 128 KiB memory of 64-bit words with eight
request ports, eight load-data ports and an AHB-Lite slave for its registers.
A request port takes one load or store per cycle. Each load returns its word on
the load-data port of the same number, in the order in which the port's loads
were transferred. The slave sets the queue threshold that drops ``ready`` and
reads a conflict counter for each of the 32 banks.

The request and load-data ports run on the core clock ``clk`` (0.714 ns,
1.40 GHz). The AHB-Lite slave runs on the fabric clock ``hclk`` (1.25 ns,
800 MHz), which is asynchronous to ``clk``. Each clock may run at or below
its rated frequency, with the ``clk`` period at most the ``hclk`` period.
``hclk`` may stop while no register transfer is in progress and neither reset
is held. The bank-queue depth ``QUEUE_DEPTH`` is a parameter in package
``vmem_pkg`` (16, legal 4 to 16) and can be read in the CONFIG register.

In this document p is a port number from 0 to 7, and ``req<p>_valid`` stands
for ``req0_valid`` to ``req7_valid``. Every port is a scalar or packed vector.

2 Ports
=======

The ports of ``vmem`` are listed below.

=============================  ===  =====  =================================================
Port                           Dir  Width  Description
=============================  ===  =====  =================================================
``clk``                        in   1      core clock
``hclk``                       in   1      AHB-Lite clock
``rst_n``                      in   1      core-domain reset, active low, asserted
                                           asynchronously
``hresetn``                    in   1      fabric-domain reset, active low, asserted
                                           asynchronously
``req<p>_valid``               in   1      request valid
``req<p>_ready``               out  1      request ready, registered, never depends on the
                                           same cycle's ``req<p>_valid``
``req<p>_store``               in   1      1 for a store, 0 for a load
``req<p>_addr``                in   14     word address
``req<p>_tag``                 in   6      element tag of a load, ignored for a store
``req<p>_wdata``               in   64     store data, ignored for a load
``ld<p>_valid``                out  1      one-cycle pulse for each load released
``ld<p>_data``                 out  64     load data, valid while ``ld<p>_valid`` is high
``hsel``                       in   1      AHB-Lite slave select
``haddr``                      in   12     byte address
``htrans``                     in   2      transfer type
``hwrite``                     in   1      1 for a write
``hsize``                      in   3      transfer size
``hwdata``                     in   32     write data
``hready``                     in   1      bus ready (the previous data phase ends)
``hreadyout``                  out  1      slave ready
``hresp``                      out  1      0 for OKAY, 1 for ERROR
``hrdata``                     out  32     read data
``scan_en``                    in   1      scan shift enable, 0 in functional operation
``scan_in``                    in   11     scan chain inputs
``scan_out``                   out  11     scan chain outputs
=============================  ===  =====  =================================================

3 Request ports
===============

3.1 Transfer
------------

A request is transferred on a rising ``clk`` edge at which ``req<p>_valid``
and ``req<p>_ready`` are both high, and its fields are sampled at that edge. A
master may raise, drop or change a request while ``req<p>_ready`` is low,
because only the transfer edge counts. A store writes ``req<p>_wdata`` to the
word at ``req<p>_addr``. A load returns the word on ``ld<p>_data``.

3.2 Order of execution
----------------------

The memory behaves as if it executed the transferred requests one at a time in
the order of transfer cycle and then port number. All requests transferred at
one edge execute in port order 0 to 7, and before any request transferred at a
later edge. A load returns the word as it stands at its point in that
sequence. Section 7 gives the outcomes that follow where requests meet.

The content of the memory after power-up is undefined, and a load of a word
that has never been written returns undefined data. Neither reset changes the
content, except for the stores named in section 8.2.

3.3 Ready and launch
--------------------

The requests transferred at one edge form a row, which is launched to the
banks in port order. An edge with no transfer forms no row. A bank takes at
most two requests of a row in one cycle (``BANK_WRITES``), and only as many as
its credits allow (``QUEUE_DEPTH`` less the requests launched to it whose
credits have not returned, three edges after they are served). The longest
run of slots, in port order, that fits both rules is launched in each cycle.
The rest of the row is held, and the rows behind it wait until every slot of
it has launched. Eight requests to one bank in one row therefore launch over
four cycles.

``req<p>_ready`` falls for every port when the request stage holds a waiting
row, which happens one cycle after a row is held, or when any bank's credit
count (requests launched to the bank and not yet served by it) is at or above
the THRESHOLD register. ``req<p>_ready`` of port p alone also falls while 64
loads of port p are outstanding, that is transferred and not yet released on
``ld<p>_valid``. ``req<p>_ready`` is low while the core domain is in reset.

3.4 Bank mapping and throughput
-------------------------------

The word at address a lives in bank ``(a[4:0] + a[9:5] + a[13:10]) mod 32`` and
row ``a[13:5]``. The mapping shows only in timing and in the conflict counters,
where bank b counts in ``CONFLICT[b]``.

Without bank conflicts the memory accepts eight requests per cycle
indefinitely, which is 8 elements per cycle or 89.6 GB/s at 1.40 GHz. A bank
that takes a request in every cycle holds five credits by the ready rule of
section 3.5 and seven by the launch rule of section 3.3, so it keeps that rate
only with THRESHOLD at 6 or more and ``QUEUE_DEPTH`` at 7 or more. At depth 4
it takes 4 requests in 7 cycles. A 32-element vector at unit stride, or at any
power-of-two stride up to 512 words, whose base is a multiple of 32 strides,
touches 32 distinct banks.

3.5 Ready timing
----------------

``req<p>_ready`` is registered, and its value follows from the state of the
memory at fixed edges. It is high in the cycle after edge E exactly when every
condition below holds. A request is launched at the edge that loads it into
the launch register and served at the edge of its SRAM access, which are
edges 2 and 5 of a request without a conflict in the Denbigh-VMEM
Specification, section 2. A load is released in the cycle in which
``ld<p>_valid`` is high for it.

=================  ==========================================================
Condition          Rule
=================  ==========================================================
Reset              the core domain has left reset, which is from edge R+2 of
                   section 8.1
Rows               after edge E the request stage holds at most one row, so
                   no row waits behind a held one
Credits            for every bank, the requests launched at edges up to E-3
                   less those served at edges up to E-5 are fewer than
                   THRESHOLD
Load limit         port p has fewer than 64 loads outstanding after edge E.
                   A load counts from its transfer edge up to edge X+2, where
                   it is released in the cycle after edge X.
=================  ==========================================================

The only free cycles are those of a THRESHOLD write. From its address phase
until its OKAY response, ``req<p>_ready`` may follow the old value or the new
one. A write abandoned by ``hresetn`` may or may not be performed (section
8.4), so until the next THRESHOLD transfer completes ready may follow either
value.

4 Load-data ports
=================

4.1 Release and tags
--------------------

Each load is released on its own port's ``ld<p>_valid`` and ``ld<p>_data``, at
most one per cycle, in tag order.

The n-th load transferred on a port after the core reset (n = 0, 1, 2 and so
on) must carry tag n mod 64 on ``req<p>_tag``. The memory counts the loads of
each port and compares. When a load's tag differs from the count, the port's
sticky bit in TAG_ERROR is set, and the load is handled as if it carried the
expected tag. A port therefore always releases its loads in transfer order,
its data is never wrong and it never stalls because of a tag. Only TAG_ERROR
shows the fault. Stores carry no tag and are not counted.

4.2 Latency
-----------

Let a load be transferred at ``clk`` edge E, so that valid and ready are high
in the cycle c that ends at E. ``ld<p>_valid`` is high for it in the later of
cycle c+11 (the cycle after edge E+10) and the cycle after its predecessor's
release, when the memory has met no bank conflict from cycle c-16 to cycle
c+11. The predecessor term matters after a conflict has ended: releases are
in tag order at one a cycle, so a stream of loads behind a late load keeps
its delay until a gap in the stream lets it catch up. A bank conflict is a
request that waits in a bank queue, or one whose slot the launch rule of
section 3.3 holds. A request waits in a bank queue when its bank receives it
while an earlier one is still queued, when two arrive at the bank in one
cycle, and when a load reaches a bank whose return FIFO is full because a
word in it waits for the return crossbar (section 4.3). The bound is 12
cycles and the design gives 11. The window covers other ports too, because a
row held by the launch rule of section 3.3 delays the rows behind it on every
port.

After a conflict a load is released no later than the later of the cycle
after its predecessor's release and the cycle after edge A+2, where A is the
edge at which its word is registered at the input of its port's return
buffer (edge E+8 without a conflict). The return buffer adds no delay beyond
tag order.

``ld<p>_valid`` is low while the core domain is in reset.

4.3 Return merge
----------------

The words of port p reach its return buffer from two half crossbars, the west
half for banks of slices 0, 1, 4 and 5 and the east half for slices 2, 3, 6
and 7. Each half keeps up to two words for the port in a queue, and a merge
takes one word per cycle from the heads of the two queues. When only one head
is valid, the merge takes it. When both are valid, it takes the half that its
priority bit names and then flips the bit. The bit names the west half after
reset and changes only in such a cycle. A word at the head of its queue is
therefore taken in that cycle or the next, so it waits one cycle at most, and
a word that enters the queue behind another waits three cycles at most. Words
of one port reach both halves in one cycle only after a bank conflict, so the
waits occur only then, and they delay edge A of section 4.2 by the same number
of cycles.

A half takes one word per port in each cycle, so words of one port that wait
at several banks of a half leave one per cycle. A word that waits holds the
words behind it in its bank's return FIFO, of every port, and delays their
edge A as well.

4.4 Pin order of the late revision
----------------------------------

In the late revision the pins of load-data ports 4 to 7 stand on the east
half of the north edge, within its eastmost 80 um. They are in port order
from the west, with port 4 westmost and port 7 at the east end, and each
port's pins run from ``ld<p>_valid`` through ``ld<p>_data[0]`` to
``ld<p>_data[63]`` from west to east. Every other pin keeps its place in the
base revision (Denbigh-VMEM Integration Notes, section 6).

5 AHB-Lite slave
================

The slave follows the AMBA AHB-Lite protocol specification with a registered
address phase. A transfer starts when its address phase is sampled at a rising
``hclk`` edge with ``hsel`` = 1, ``hready`` = 1 and ``htrans`` = NONSEQ
(2'b10) or SEQ (2'b11). IDLE and BUSY transfers, and any cycle with ``hsel`` =
0, get a zero-wait OKAY response. When ``hready`` = 0 the address phase is not
sampled, because another slave is extending its data phase. The slave has no
burst or protection inputs, so SEQ is handled like NONSEQ.

Every access must be 32-bit (``hsize`` = 3'b010) and word aligned
(``haddr[1:0]`` = 0). Any other size or alignment gets an ERROR response and
has no effect. While the core domain is in reset, as seen by the fabric side,
every transfer, to any address, gets an ERROR response and has no effect.

A legal register transfer crosses to the core domain and back, so its data
phase has wait states (``hreadyout`` low) until the crossing completes. That
typically takes about 6 to 10 ``hclk`` cycles. A testbench must not assume a
fixed count and must accept any count up to a bound of 40 ``hclk`` cycles.

The responses take the forms below.

========  ================================================================
Response  Form
========  ================================================================
wait      ``hreadyout`` = 0, ``hresp`` = 0
OKAY      ``hreadyout`` = 1 and ``hresp`` = 0 in the last data-phase cycle,
          with read data on ``hrdata`` in that cycle for a read
ERROR     ``hresp`` = 1 with ``hreadyout`` = 0 in the first cycle, then
          ``hresp`` = 1 with ``hreadyout`` = 1 in the second
========  ================================================================

``hrdata`` carries meaning only in the last cycle of an OKAY read. Back-to-back
transfers are allowed, with a new address phase in the last cycle of the
previous data phase. While ``hresetn`` is low, and until the fabric side leaves
reset, ``hreadyout`` = 1 and ``hresp`` = 0 and no transfer is started.

A register access is performed in the core domain at a point during its wait
states that the master cannot observe. Its order relative to requests
transferred on the request ports during the transfer is free.

6 Registers
===========

The registers are 32 bits wide at the byte addresses below on ``haddr[11:0]``.

=============  ============  ==========  ===============  ===========================================
Address        Name          Access      Reset            Description
=============  ============  ==========  ===============  ===========================================
0x000          THRESHOLD     RW          ``QUEUE_DEPTH``  queue threshold that drops ready
0x004          TAG_ERROR     R/W1C       0                bit p set when a load on port p carried
                                                          a tag other than its count
0x008          CONFIG        RO          ``QUEUE_DEPTH``  bits [4:0] hold ``QUEUE_DEPTH``
0x080 + 4*b    CONFLICT[b]   RO, write   0                conflict counter of bank b, b = 0 to 31
                             clears
others                       RO          0                read 0, writes ignored, OKAY
=============  ============  ==========  ===============  ===========================================

THRESHOLD
  A write of v, the whole 32-bit ``hwdata`` taken as unsigned, stores 1 if v
  is 0, ``QUEUE_DEPTH`` if v is above ``QUEUE_DEPTH``, and v otherwise. Writes
  of 0, 1, ``QUEUE_DEPTH`` and 31 therefore read back as 1, 1,
  ``QUEUE_DEPTH`` and ``QUEUE_DEPTH``. A read returns the stored value in bits
  [4:0] and 0 above. The new value governs ``req<p>_ready`` from the end of
  the write's OKAY response at the latest. Requests already transferred are
  not affected.

TAG_ERROR
  Bit p is set when a load on port p carries a tag other than its count. It is
  set by the second rising ``clk`` edge after the load's transfer edge, so a
  read whose address phase is sampled after that edge returns it. Writing 1 to
  a bit clears it. A new error in the same cycle as the clear leaves the bit
  set. Bits [31:8] read 0.

CONFIG
  Bits [4:0] hold ``QUEUE_DEPTH`` and the other bits read 0. Writes have no
  effect and get OKAY.

CONFLICT[b]
  The counter holds the number of requests that reached bank b and were not
  taken to its SRAM in the cycle in which they arrived there, because they
  waited in the bank queue. It saturates at 0xFFFFFFFF. Any write sets it to
  0, and an increment in the same cycle as the clear is lost. A read returns
  the exact count once every load has been released and no request has been
  transferred for 64 ``clk`` cycles. During traffic a read returns a value that
  the counter held at some point during the transfer.

Two examples fix the count. Eight loads to one bank in one cycle, with all
queues empty, add 7 to that bank's counter, or ``QUEUE_DEPTH`` - 1 at a depth
below 8. Addresses 0, 63 and 94, all in bank 0, loaded by ports 0, 1 and 2 at
three consecutive edges add 0.

7 Meeting requests
==================

The outcomes where requests meet on one address or one resource are listed
below. All follow from the order of section 3.2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Requests of several ports to one bank in one cycle
     - All are accepted and performed in port order, at most one per cycle.
       Each request that has to wait in the bank queue adds 1 to the bank's
       CONFLICT counter, so eight requests to an idle bank add 7, or
       ``QUEUE_DEPTH`` - 1 at a depth below 8. Their loads may take more than
       11 cycles (section 4.2).
   * - Store on port 0 and load on port 1 to address X in one cycle
     - The load returns the new value.
   * - Load on port 0 and store on port 1 to address X in one cycle
     - The load returns the old value.
   * - Two stores to one address in one cycle
     - The data of the higher port remains.
   * - Requests to one address in different cycles, on any ports
     - They execute in strict transfer order.
   * - Loads of several ports whose words return in one cycle
     - Each port releases its own loads in its tag order. The relative timing
       of releases on different ports is free.
   * - Words of one port returning from several banks
     - They reach the port's return buffer in the merge order of section 4.3.
       The release order is the tag order.
   * - Load with a tag out of sequence (skipped or repeated)
     - TAG_ERROR bit p is set, and the load is released in transfer order
       with its correct data. The port and all other ports continue normally.
   * - 64 loads of one port outstanding
     - ``req<p>_ready`` of that port is low until a release. Other ports are
       not affected.
   * - A bank's credit count at or above THRESHOLD
     - ``req<p>_ready`` is low on every port. Accepted requests complete.
   * - THRESHOLD write of 0, or of a value above ``QUEUE_DEPTH``
     - The value is clamped to 1 or to ``QUEUE_DEPTH`` as in section 6, and
       traffic continues.
   * - TAG_ERROR clear in the same cycle as a new error of that port
     - The bit stays set.
   * - CONFLICT clear in the same cycle as an increment
     - The counter reads 0 afterwards and the increment is lost.
   * - Register transfer while the fabric domain is in reset
     - No transfer is started (section 5).
   * - Register transfer while the core domain is in reset
     - ERROR, with no effect.
   * - Register transfer that follows another at once
     - It waits until the crossing of the previous one has returned to idle,
       and completes normally.

8 Resets
========

``rst_n`` resets the core domain, which contains all request, launch, queue,
return and counter logic, THRESHOLD, TAG_ERROR and the tag counts.
``hresetn`` resets the fabric domain, which is the AHB-Lite slave. Each pin is
asserted asynchronously and released through a two-flip-flop synchronizer in
its own domain. No port accepts a transfer while the logic behind it is in
reset.

8.1 Length and release
----------------------

Each of ``rst_n`` and ``hresetn`` must be held low for at least 16 ``clk``
cycles and at least 8 ``hclk`` cycles. This covers the synchronizers, the reset
pipeline to the slices and the register crossing handshake in both directions,
as derived in the Denbigh-VMEM Specification, section 5.1. At the functional
clock frequencies a low time of 12.5 ns meets both.

When ``rst_n`` is released, let R be the first rising ``clk`` edge at which it
is high. ``req<p>_ready`` first rises in the cycle after edge R+2 at the
earliest, and the first request can be transferred in the first cycle in which
``req<p>_ready`` is high. A register access whose address phase is at least 8
``hclk`` cycles after ``rst_n`` rises completes with OKAY. Earlier ones may get
ERROR, because the fabric side has not yet seen the core leave reset.

When ``hresetn`` rises, the fabric side leaves reset at the second rising
``hclk`` edge after it and samples its first address phase at the third. An
AHB-Lite master on the same reset must not start a transfer to this slave
earlier.

8.2 Core reset alone in traffic
-------------------------------

``req<p>_ready`` and ``ld<p>_valid`` fall as soon as ``rst_n`` is asserted
and are low at every rising ``clk`` edge after the first one that follows. At
that first edge either may still be high: a request transferred there is
discarded, and a release there carries the correct word of a load transferred
before the reset. All other outstanding requests and loads are discarded,
and no ``ld<p>_valid`` occurs for them after the reset. The memory content
survives, except that a store transferred fewer than 128 ``clk`` cycles
before ``rst_n`` falls may or may not be written. Such a store is never written in part or with other data.
THRESHOLD, TAG_ERROR, CONFLICT and the tag counts return to their reset
values, and the tag count of every port restarts at 0 after the release.

8.3 Fabric reset alone in traffic
---------------------------------

The core domain continues, and request and load traffic is unaffected. The
registers keep their values except where a register write in progress is
performed (section 8.4).

8.4 Resets during a register transfer
-------------------------------------

A register transfer passes the phases below. A testbench asserts each reset
alone in every cycle of them, and the table gives the outcome. For a write, the
access is the write of the register. For a read, it is the capture of the read
data.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Phase
     - ``rst_n`` alone asserted
     - ``hresetn`` alone asserted
   * - 1 From the address phase to the first data-phase cycle, before the
       request is raised
     - ERROR, no effect.
     - The transfer is abandoned and has no effect.
   * - 2 Request raised, access not yet performed in the core
     - ERROR, no effect.
     - The transfer is abandoned. A write may or may not be performed. If it
       is, it writes exactly the address and data issued. A read has no
       effect.
   * - 3 Access performed, acknowledge not yet seen by the slave
     - OKAY with correct read data, or ERROR. A write took effect, but the
       register it wrote is reset by ``rst_n``.
     - The transfer is abandoned. A write is performed exactly as issued. A
       read has no effect.
   * - 4 Acknowledge seen, response in progress
     - OKAY with correct read data.
     - The transfer is abandoned after its access.
   * - 5 Response given, handshake returning to idle
     - The transfer has ended with OKAY. Later transfers follow section 8.1.
     - The transfer has ended with OKAY. Later transfers follow section 8.1.

In no case does a transfer end with OKAY and wrong read data, and no register
is written with an address or data other than those issued. While
``hresetn`` is low the master is in reset too, and the slave shows
``hreadyout`` = 1 and ``hresp`` = 0.

8.5 Both resets and power-up
----------------------------

When both resets are asserted together, everything returns to its reset state,
and the memory content behaves as for ``rst_n`` in section 8.2. A register
transfer in progress is abandoned unless it has already ended with OKAY, and
it never ends with ERROR, because the fabric side enters reset as the core
does. A testbench asserts both resets together in every cycle of the phases of
section 8.4. From any start state, once both resets have been held for the
minimum length, every register reads its reset value and no ``ld<p>_valid``
occurs without a load request.

9 Scan
======

With ``scan_en`` = 1 and both clocks at 10 ns the block is in scan shift mode
and not functional. ``scan_en`` must be 0 in functional operation. Scan shift
leaves the memory content undefined, and both resets of the minimum length
must follow it before functional operation. The eleven chains run from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is constant 0 in the RTL,
because the chains are stitched in the layout.
