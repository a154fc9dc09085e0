# Denbigh-VMEM

Denbigh-VMEM is the vector local memory of one vector core: 128 KiB of 64-bit
words in 32 single-port banks of 512 words, with eight request ports, eight
load-data ports and an AHB-Lite control slave. A skew unit maps each word
address to a bank, every request is broadcast to eight identical slices of
four banks each, and a return crossbar steers read data back to the slice of
the port that asked for it, where a tag-indexed buffer releases loads in
order. It is built in ASAP7 at 1.40 GHz in two levels: the slice
`vmem_slice`, hardened once and placed eight times, and the top `vmem`.
72 SRAM macros in all.

| Slice, routed (115.02 x 136.62 um) | Top, routed (508.36 x 322.65 um) |
|---|---|
| ![slice](doc/images/vmem_slice_final.png) | ![top](doc/images/vmem_final.png) |

**RTL freeze is declared** (specification, section 13), with the slice at
115.02 x 136.62 um and the top at 508.356 x 322.65 um. **The slice is signed
off** (SIGNOFF PASS). **The top is not** (SIGNOFF OPEN): it routes and
extracts clean and passes 26 checks, and two items stay open in
`signoff/pending` with their causes. SS setup misses by 147 ps on the
broadcast register's paths to the far slices. The top's static IR drop
reads 3.2% on VDD and 3.0% on VSS against 1% with the grid of run G3 (21%
and 37% in run R6), where each slice strap's current enters the top.

## Targets and results

The figures below come from `make signoff` run once on a clean clone of
commit 603826a with an empty build folder, after `make ci` in the same clone
(slice run 26 and top run R6 in `runs/`, figures in `runs/signoff.csv`); the
later commits change documents, pending rows and comments only. `make ci`
passed from a clean clone with an empty HOME (`.ci/run`, 8 and 4 threads) on
that commit in 20 minutes and on commit 346b2ef, the last before this
README's own changes, in 21 minutes. Bench, coverage and mutant figures come from the same sign-off
runs, on the RTL of commit c614cdc. Figures that rest on the macros'
typical-only Liberty are estimates.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +6.9 ps; top -147.0 ps (flat across both levels -147.5 ps) | 26, R6 | slice met, top open |
| Hold at FF, both modes | 0 ps | slice +5.7 ps; top +4.5 ps (flat: -18.3 ps at FF and -2.5 ps at SS on request-port inputs, from the flat session's port reference, see `signoff/pending`) | 26, R6 | met at each level |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 98.9%, slice 99.1% and 98.3% | sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 20, slice 29 and 18 | sign-off | met |
| SLVT share | at most 32% of cells | slice 19.3%, top 18.5% | 26, R6 | met |
| Slice utilization at start | 62% | 62.1% (69.8% routed) | 26 | met |
| Outline aspect | about 1.6 to 1 | 1.58 to 1 (508.36 x 322.65 um) | R6 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | slice 35.4 ps SS, 30.1 ps FF; hierarchy 87.9 ps SS, 62.8 ps FF (own script, sign-off's parasitics) | 26, R6 | met |
| Static IR drop | 1% each level, 2% together | slice 0.59%; top open: 3.24% VDD and 3.05% VSS with the grid of G3 (sign-off's ir check alone), 21.3% and 36.7% in R6 | 26, R6, G3 | slice met, top open |
| Router and sign-off DRC | 0 | 0 at both levels (sign-off's deck on a drawn sample of windows) | 26, R6 | met |
| Cells after layout | about 295,000 | about 294,350 (28,903 per slice, 63,124 top) | 26, R6 | met |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size and its freeze, the reference
model and the twelve-run testbench with the protocol models' cases T1 to T6,
coverage and mutants at both levels in CI, the protocol models
(`make model`), constraints by mode, both levels' flows through routing, an
ECO stage on extracted wires and GDS, the slice's sign-off, the top's clean
route, LVS, electrical and clock checks, the scan shift simulation of both
levels, the four-state reset simulation, and the project's own checks for
flat timing, skew, clock slew, SLVT share, summed IR drop and bench figures,
run by `make signoff` from a clean checkout (99 minutes at 8 threads after
`make ci` had built both levels in the same clone).

Open:
- The top's SS setup: the broadcast register stands in the west strip, its
  gated clock comes out about 260 ps after the slices' clock pins once
  routed, and its wires to slices 3 and 7 take about 550 ps against a
  500 ps share. TT and FF setup and every hold pass. A broadcast register at
  the middle of the spine failed global routing on the former spine and has
  not been tried on the present one; a useful-skew or earlier clock for the
  broadcast register's gates is the other candidate.
- The top's IR drop. Sign-off feeds each slice strap's share of the
  slice's current (4.8 mA on each of 21 straps of 0.12 um per rail) in at
  the strap's mid-height. The grid of run G3 puts two narrow M8 pairs there
  in each row and reads 3.24% on VDD and 3.05% on VSS, where R6 read 21.3%
  and 36.7%. One eight-cut stack per strap is 3.5 ohm, so no top grid gets
  under 2.4% while each slice supply pin is a single strap, and the slice's
  pins would have to change (record of top runs G1 to G3). The top's own
  cells read at most 0.69% on VDD and 0.82% on VSS.
- The layout of run G3 has three pins in the spine over the 0.32 ns slew
  limit at SS (0.337 ns at worst), which the eco stage's repair left on the
  placement that the grid change moved. Run G2 passed the electrical check.
- Flat hold reads -18.3 ps at FF and -2.5 ps at SS on request-port inputs.
  The flat session refers the port delays to a slice register's arrival,
  where the top's own sign-off refers them to its own registers and passes
  at +4.5 ps. Only the 20 worst paths of each session were read, all of them
  port inputs, so an internal hold miss across the hierarchy below them is
  not excluded.
- The late-change revision (`runs/late_margins.rst`, `runs/late_eco.rst`)
  is built by ECO on the base's routed top and proves equivalent to the RTL,
  but its request inputs still miss the 393 ps budget at SS on ends behind
  the slot clock gates, counters and tag checks (`signoff/pending`).

Known weaknesses of the checks: the bench predicts `req<p>_ready` and every
release cycle from a cycle model of the specification's pipeline, with the
merge's priority rule that the interface states (interface section 4.3). The
one freedom it keeps is the core edge of a THRESHOLD write (interface section
3.5).
The bench's stimulus depends on the start state through the unreset
`core_up` synchronizer. Two top mutants and three slice mutants survived the
design check of commit c614cdc (`runs/mutants.rst`). Four of them change no
value at the top's ports, which `make miters` proves for each with a miter of
the mutated module, and top mutant 5 is now caught by the cycle model. The scan
and four-state netlist benches run the cells' zero-delay functional models, so
they check connectivity and reset values, not timing.
Sign-off's DRC samples windows of the die, not all of it.

`signoff/pending` lists every open sign-off item with its reason.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
its `sta`, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`. `scripts/setup.sh`
installs the Debian packages the project uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing, from a clean checkout (20 minutes from a clean clone at 8 and 4 threads) |
| `make final-vmem_slice`, `make final-vmem` | each level through routing, ECO, GDS and timing per corner |
| `make check-floorplan-vmem` | the placed top against its floorplan and scan targets |
| `make scan-shift-vmem`, `make fourstate` | scan shift through every chain, four-state reset run |
| `make scan-capture-vmem` | scan load, capture and unload of the netlist by the chain order files (outside CI) |
| `make fourstate-netlist-vmem` | four-state reset run on the routed netlist, `-vmem_slice` for the slice (outside CI) |
| `make miters` | proofs of the surviving mutants' miters, `runs/mutants.rst` (outside CI) |
| `make own-checks` | flat timing, skew, clock slew, SLVT, IR sum and bench figures |
| `make model` | the Murphi models of ordering and flow control (outside CI) |
| `make handoff` | hand-off views of both levels of a revision, then their check (`make check-handoff`) |
| `make final-vmem_late`, `make signoff-late` | the late revision by ECO on the routed top, and its sign-off, ECO count, flow gate and equivalence |
| `make margins-vmem_late` | the base top timed against the late budgets |
| `make signoff` | both levels from scratch, the full sign-off of each, the own checks, then the late top |
| `make help` | every target |

`make handoff` builds the views that chip integration takes, for both levels
of one revision, in `build/handoff/base/` or, with `REVISION=late`, in
`build/handoff/late/` from the late top's final stage in `build/vmem_late/`.
Both revisions place the base slice. Each level's folder holds its GDS, LEF
abstract, Liberty at SS, TT and FF, routed netlist, SPEF at SS, TT and FF, the
SDC files of both modes, a pin table in port order and a table of the clock
arrival that the port budgets count from. The target then holds each level's
LEF, Liberty, SPEF, GDS and pin table to its netlist and fails on any
mismatch. The folder is built and never committed. The Denbigh-VMEM
Integration Notes describe the views and the block's pins, clocks, power and
open items.

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files, and a stage reruns when the content of its
inputs changes.
