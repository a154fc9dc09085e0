.. ============================================================================
.. slice_closure.rst : slice timing closure and first full sign-off
.. ============================================================================

======================================
Slice runs 17 to 25: closure and ECO
======================================

The first full sign-off of the slice (run 17, the flow of commit 70226f3)
passed 25 checks and failed setup at SS by 125.5 ps on 67 endpoints, hold at
FF by 6.6 ps, and the port-buffer rule on ``scan_in[0]``. The worst path ran
from a queue head through four hold buffers into an SRAM's write data:

.. code-block:: text

   u_queue1.head[8] -> ... -> hold buffers (4) -> u_bank1.u_ram.u_ram_hi/wd_in[11]
   capture clock: clkbuf_macro_2 at (98.2, 71.0), SRAM clock pin at (74.7, 93.3)
   57 fF and 104 ps of wire, 259 ps slew at the SRAM's clock pin

The SRAMs' clock pins stand at the far end of their pin channels, up to 88 um
from any row, so the SRAMs were clocked late and with a slow edge. Hold repair
then padded their inputs, and the padding landed on setup-critical paths.

The fixes were made in this order:

* A short row in each pin channel at the height of the clock pins takes the
  SRAM's clock buffer, which is placed at the pin and then fixed, so that
  later repair cannot move it (run 18). A first version left a buffer 4 um of
  thin rail from the nearest strap pair, and static IR reached 1.003% on VSS,
  so each clock row now starts under a strap pair (run 19).
* The pin placer read those rows and moved 320 return pins by 0.864 um. The
  rows are lifted while pins are placed, and the pins and the abstract's 1,166
  pin shapes are again identical to run 17 (run 21).
* Inputs driven by top registers carry a minimum input delay of 20 ps, below
  the fastest clock-to-output of the kit's registers at FF with derate, which
  removed the hold padding on ``bc_`` paths. Ports are buffered after scan
  stitching, which mends the port-buffer rule.
* An eco stage on the routed database repairs slew, setup and hold on
  extracted parasitics, swaps short paths to faster cells of the same
  footprint, and reroutes only the nets that it touched (runs 22 to 25).

The figures of the first and last full sign-off runs are listed below.

=============================  ====================  ====================
Figure                         Run 17                Run 25
=============================  ====================  ====================
Setup, func, SS                -125.5 ps (67 ends)   +0.6 ps
Setup, func, TT and FF         not read              +26.6 and +39.3 ps
Hold, func and scan_shift, FF  -6.6 ps               +3.2 ps
Clock skew                     ..                    27.6 ps (limit 60)
Port skew, SS                  ..                    20.6 ps (limit 35.7)
Clock slew, TT                 ..                    28.8 ps (limit 60)
Static IR, VDD and VSS         ..                    0.59% and 0.56% (limit 1%)
Router and sign-off DRC        0                     0
Cell area                      5,071 um2             4,903 um2
Utilization after routing      ..                    69.9%
Power, workload                72.1 mW               71.0 mW
SLVT share of cells            13.9% (run 16)        18.3%
=============================  ====================  ====================

Run 25 passes every one of the 36 timing items. The margins are at the
picosecond level, and runs that differed only in the ECO's cell choices moved
single paths by about 1 ps either way. The tightest input is ``rt_grant``,
which keeps 94 ps of the period in the slice: port buffer 17 ps, the reset
gate before the grant register 24 ps, setup 21 ps and uncertainty 20 ps. Run
22 missed there by 0.5 ps. The router's own timer reads output paths 15 to
20 ps worse than sign-off, because it takes the reference register's early
clock, so the flow's final report of run 25 shows -5.8 ps at SS where
sign-off passes.

Not checked here: the SRAMs' timing views are typical only, so every path
through a macro is an estimate. The SRAM clock pin of ``u_bank1.u_ram.u_ram_hi``
has 259 ps of slew at SS in run 17 against the macro Liberty's default limit of
227 ps, and sign-off's electrical check judged it against 320 ps. Flat timing
with the top is recorded with the top's route.
