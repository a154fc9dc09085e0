.. ============================================================================
.. top_route.rst : top congestion, clock tree and first route
.. ============================================================================

==============================================
Top runs P1 to R4: spine, clock tree and route
==============================================

A global route of placement T14, without layer adjustment, left 28.3% of the
die over capacity, worst 414% at the spine's edge over column 3. The usage
by layer and the worst gcells by region pointed to three causes.

* The grid script passed ``-number_of_straps`` as a count of straps, which the
  grid tool reads as pairs. The south row got dense M8 pairs up to 10 um from
  the spine, two more pairs stood over the north row's pin edge, and the
  strips' M7 pairs spilled into the spine's west end. Every via stack from a
  slice's M5 strap to M8 leaves an M6 patch 1.57 um tall, so M6 under each M8
  strap was closed, and the congestion map showed rows with about one free
  track a gcell against nine.
* A half crossbar's cells need about 200 um of a 16.2 um spine. Its return
  words and output queues then ran along the spine across the columns, 704
  and 857 nets at cuts over columns 1 and 3, where the plan counted none.
* M7 is the only vertical layer over the slices, so every wire pushed out of
  the spine needs M7 next to the pin edge (demand about 16 a gcell, capacity 9
  to 10).

The grid counts pairs, the bus bands carry no M8, the spine is 35.37 um tall
and the east strip 12 um, which gives the die 508.36 x 314.01 um (1.62 to 1).
With the east strip open to placement, the east crossbar's queues for ports
2, 3, 6 and 7 sat in it and their words crossed column 3 twice, so a soft
blockage covers the strip. The placements are listed below, timed at SS on
placement parasitics with ideal clocks.

=======  ========================================  =========  ========  ======  ==============================
Run      Change                                    WNS ps     Hold ps   Cells   Global-route overflow
=======  ========================================  =========  ========  ======  ==============================
T14      16.2 um spine, placed slice views         +0.1       +20.5     57,233  265,771 edges, 28.3% of die
P1       spine 35.37 um, grid fixed, routed views  -83.5      +16.4     61,999  15,894 edges, column 3
P3       an own clock latency on the slices taken  +5.8       +16.7     60,149  17,999 edges, column 3
         out (the views already carry it)
P4       soft blockage over the east strip         +37.4      +21.2     58,768  0 edges
=======  ========================================  =========  ========  ======  ==============================

The clock tree of P4 (run C1) clocks the slices' pins early by the insertion
delay of their views. Skew across the hierarchy, measured from the top
registers' arrival and the slice registers' arrival through the views' clock
tree paths, is 83.6 ps at the tree and 78.8 ps in run R4, against 120 ps.
Request-stage registers stand within -17 to +11 ps of the mean arrival and
load-data registers within -21 to +19 ps. Timing after the tree's repair of
each mode is +12.1 ps setup and +10.0 ps hold at SS and FF.

On global routes the crossbars' gated subtrees came out up to 160 ps later
than estimated, because one queue entry's 71 bits are spread over up to
164 um, while the slices moved by about 30 ps. Skew read 140 ps and the worst
slack -340 ps. Repair at that point (run R2) buffered 31,614 nets and the die
stopped routing, so run R4 routes without repair on global routes. Its
detailed route took 45 minutes at six threads and stopped with 88 violations,
mostly M7 shorts at the slices' pin edges over the dense pin groups, where
pins stand 14 per um against 15.6 M7 tracks per um. Two more passes of the
router on the routed database brought the count to 43 and then oscillated.

A layout with shorts cannot be extracted, so the eco stage could not repair
it. The full sign-off of the top was run on a final layout written from the
database with 43 markers and merged with the slice's GDS. It passed 20 checks
and failed those listed below.

===========  ====================================================================
Check        Finding
===========  ====================================================================
slack        SS setup -238 ps on 5,531 endpoints: ``ld_data`` of slices 0, 1, 4
             and 5 to the east-strip registers needs about 750 ps of routed wire
             against a 500 ps share; ``rst_n`` recovery to the reset pipeline
             -90 ps; FF hold -18.5 ps on scan inputs; that run's slice views were
             those of an earlier slice with its own -142 ps
routing, lvs  43 markers, 38 shorts
ir           2.97% VDD and 2.61% VSS in the west strip, which lost its M8 with
             the bus bands
drc          912 M6.W.2 markers from the via stacks' M6 patches
electrical   ``scan_en`` has no buffer tree (0.90 ns slew at scan-enable pins)
clocks       port skew 40.7 ps on 2 of 1,925 port registers (limit 35.7);
             top skew 81.5 ps and latency 438 ps pass
structure    ``htrans[0]`` unread, now allowed with its reason
===========  ====================================================================

The load-data path needs an RTL change: a register stage at the column pairs
would cost one cycle, and latency would be 12 cycles against the limit of 12.
Not run on the routed top: flat timing, skew across the hierarchy on extracted
parasitics, and the sign-off of a flow-made final layout.
