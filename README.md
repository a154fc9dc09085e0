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

<img src="doc/images/vmem_final.png" alt="routed top" width="480">

The routed top (508.36 x 322.65 um) with its eight slices; the slice alone is
pictured under Layouts below.

**RTL freeze is declared** (specification, section 13), with the slice at
115.02 x 136.62 um and the top at 508.356 x 322.65 um. **Release 1.1 is
built from commit 63932b9** (`doc/release.rst`); release 1.0 stays buildable
from commit 802a5fe. **Both revisions are signed off at every level**:
in one `make signoff` run from a clean clone of commit 63932b9, `signoff
run` printed SIGNOFF PASS for the slice `vmem_slice` (run 29), the base top
`vmem` (run R26) and the late revision `vmem_late` (run L11, built by ECO on
R26 within 0.46% of the top's instances), and all three again under
`--release` (`runs/release.rst`).

## Targets and results

The figures below come from `make signoff THREADS=12` run once on a clean
clone of commit 63932b9 with an empty build folder and an empty HOME
(runs/signoff.csv, `runs/release.rst`). That run rebuilt slice run 29
unchanged from release 1.0, top run R26 and the late revision L11 with the
figures that their own runs had given. Later commits change documents only.
Sign-off's `lock` check compared the locked limits in that clone and passed.
Figures that rest on the macros' typical-only Liberty are estimates.

### Base revision

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +3.7 ps; top +11.5 ps (TT +155.9, FF +197.1 ps) | 29, R26 | met |
| Hold, both modes, every corner | 0 ps | slice +5.6 ps; top +8.0 ps (both at FF) | 29, R26 | met |
| Port-register skew | 5% of the period (35.7 ps) | slice 30.2 ps; top 29.9 ps (sign-off's figure over both modes; in func 18.6 ps and 14.6 ps at SS) | 29, R26 | met |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 99.0%, slice 99.1% and 98.3% | 29, R26 | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 20, slice 29 and 18 | 29, R26 | met |
| Static IR drop | 1% each level, 2% together | slice 0.84% VDD and 0.81% VSS; top 0.76% VDD and 0.86% VSS | 29, R26 | met |
| SLVT share | at most 32% of cells | slice 17.9%, top 30.5% of 59,051 | 29, R26 | met |
| Slice utilization at start | 62% | 62.1% (69.8% routed) | 29 | met |
| Outline | 508.356 x 322.65 um, slice 115.02 x 136.62 um | as locked (164,021 and 15,714 um2) | 29, R26 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | sign-off: slice 37.7 ps, top registers 43.3 ps; own check across both levels 87.8 ps at SS, 63.4 ps at TT, 58.0 ps at FF (below) | 29, R26 | met |
| Router and sign-off DRC | 0 | 0 at both levels (sign-off's deck on a drawn sample of windows: 36 of 168 in the slice, 337 of 1,683 in the top) | 29, R26 | met |
| Cells after layout | about 295,000 | 290,179 (28,891 per slice, 59,051 top) | 29, R26 | met |
| Power at TT, workload | .. | 619.5 mW (slices 70.8 mW each) | 29, R26 | estimate |

### Late revision

The late revision L11 was built in the same run as an ECO on the routed top
of R26 (`make final-vmem_late`) and judged against `signoff/vmem_late.toml`,
whose limits are the base's with the late change's two budgets.

| Target | Limit | Result | State |
|---|---|---|---|
| Request inputs and ready, load-data outputs | 393 ps, 357 ps (func, SS) | setup +11.5 ps at SS over every end, the request inputs among them (worst at TT +87.6 ps and at FF +127.1 ps, `req7_valid` into a slot clock gate's enable); outputs, ready and load data with ports 4 to 7 at their late pins, +37.1 ps at SS | met |
| Hold, both modes, every corner | 0 ps | +8.0 ps (FF) | met |
| Frozen logic, clock tree, outline, pins and pin order but ports 4 to 7 | sign-off's frozen check | 0 changes in each | met |
| Instances added, resized or moved | 3% of each level | slice 0%; top 0.46% (1 removed, 268 resized of which 257 flavour only, 0 added or moved, of 59,059) | met |
| Equivalence to the frozen RTL | proof | sign-off's equiv and rtl pass; the own proof passes | met |
| SLVT share | 32% of cells | 30.8% of 59,050 cells (`make slvt-share-vmem_late` in make signoff) | met |
| Port-register skew, IR, DRC, LVS, routing, power | the base's limits | 30.1 ps (func 14.6 ps); 0.76% and 0.86%; 0 (337 windows); pass; pass; 619.5 mW | met |
| Flow gate, final stage | 0 ps | SS setup +11.4 ps, hold +8.0 ps at FF (`make check-flow-vmem_late`) | met |
| Hand-off views | views held to one another | `make handoff REVISION=late`: 20 rows, none failed | met |

### Own checks

The project's own checks of the same run, on sign-off's exported netlists
and parasitics of the base revision, are listed below.

| Own check | Limit | Result | State |
|---|---|---|---|
| Flat setup across both levels, func | 0 | +11.5 ps at SS (the top's east crossbar of port 4), +146.9 ps at TT, +168.8 ps at FF; 0 of 134,489 ends under +10 ps at SS | met |
| Flat setup, scan_shift | 0 | +278.6 ps at SS, +458.9 ps at TT, +525.4 ps at FF | met |
| Flat hold, both modes | 0 | +26.8 ps at SS, +15.7 ps at TT, +7.8 ps at FF | met |
| Crossing paths, func SS | 0 | top to slice +12.3 ps, slice to top +17.7 ps, slice to slice +14.4 ps | met |
| Clock skew, every register of both levels | 60 ps slice, 120 ps hierarchy | slice 37.7 ps SS, 25.6 ps TT, 26.2 ps FF; hierarchy 87.8 ps SS, 63.4 ps TT, 58.0 ps FF; the top's own `clk` registers 43.3 ps at SS | met |
| Clock slew | none in the SDC | 6 rows of information only: the constraints set no clock-path slew limit, so the own check judges nothing; sign-off's clocks check holds clock-pin slew at TT to 60 ps (top 33.4 ps) | not judged |
| SLVT share | 32% | slice 17.9%, top 30.5%, late top 30.8% | met |
| IR drop, both levels added | 2% | 1.61% VDD, 1.68% VSS | met |
| Bench figures | 8 elements per cycle, 12 cycles | 8, 11 | met |

The six own-check tables of the base ended with no failed row (flat timing
90 rows, clock skew 126, clock slew 6, SLVT 2, IR 6, bench 6), and the late
revision's SLVT, ECO count and flow gate tables with none either.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size and its freeze, the reference
model and the twelve-run testbench, which predicts every ready and release
cycle from a cycle model of the pipeline, coverage and mutants at both levels
in CI, the protocol models (`make model`), constraints by mode with `scan_en`
timed in the shift mode, both levels' flows through routing, ECO on extracted
wires and GDS, with final slack within 1 ps of sign-off's, sign-off of the
base revision at both levels (`runs/top_timing.rst`), the base top rebuilt
for both revisions' budgets (request-stage RTL proven equal to release 1.0's
by `make equivalence-rtl`, the late budgets through synthesis, placement, clock
tree and repair, the top's clock tree in SLVT with split slot clock gates,
`runs/top_late_budgets.rst`), the late revision's ECO within 0.46% of the
top's instances and its sign-off (run L11, `runs/late_eco.rst`), the late
constraints that source the base's and override the two budgets, the power
grid that feeds every slice strap along its whole length
(`runs/top_power_grid.rst`), the scan shift and scan capture tests against
the chain order files, the four-state reset runs on RTL and routed netlists,
the surviving mutants' miters (`make miters`), the hand-off views of both
revisions (`make handoff` and `make handoff REVISION=late` on the build of
the make signoff run of commit 63932b9, each check 20 rows, none failed),
release 1.1 (`doc/release.rst`) and
the project's own checks, which `make signoff` runs.

Open (`signoff/pending`):
- Mutant 6 of the top (request stage, port 5's `room_without_load` stuck at
  1 in `ready_push`, `rtl/vmem_request_stage.sv` line 222) survives. It lets
  port 5 take a 65th outstanding load in a cycle in which another port
  transfers, which the interface forbids, and the locked testbench never
  holds a port at 64 outstanding loads while another port transfers. No
  miter can show it harmless, and the bench may not change, so it stays a
  listed weakness (`runs/mutants.rst`, section 6). The mutants check passes
  with 28 of 30.

Known weaknesses: the slice's setup margin is 3.7 ps and the top's hold
margin 8.0 ps. The flow's result moves by several ps with small changes of
its inputs: a slice view that differs by one cell's flavour rebuilds the
top from its placement. Sign-off's deck judges a drawn sample of windows and
leaves 277,182 markers of 16 rules that stock blocks break too unjudged at
the top. The bench keeps one freedom, the core edge of a THRESHOLD write
(interface section 3.5), and its stimulus depends on the start state through
the unreset `core_up` synchronizer. Four mutants survive (top 4 and 6, slice
4, 94 and 108); `make miters` proves that top 4 and the slice's three change
no value the interface defines, with the slice 4 proof leaving the counters
to an argument, and top 6 is the open item above (`runs/mutants.rst`). The
scan and four-state netlist benches run the cells' zero-delay models. The
late revision's ECO made no gate copies, swaps or moves on the rebuilt
base, since no end was under their margin, so those steps have not been
through a sign-off run in which they changed a cell (`runs/late_eco.rst`,
section 12). The skew across the hierarchy still grows most at SS (87.8 ps
against 63.4 ps at TT), though less than in release 1.0 (102.8 ps against
68.9 ps). Two sign-off runs of release 1.0 were killed by the out-of-memory killer.
`make signoff` now runs the late sign-off beside the own checks' two flat
sessions only, and in release 1.1's run the machine's memory in use peaked
at 40.2 GiB (43.2 GB) for one 10 s sample, about 3 GB over the aim of 40 GB,
with no process killed. The three release runs side by side overran it
again: the top's was killed at 17 minutes and run again once the slice's
had ended (`runs/release.rst`).

## Layouts

| Slice, routed (115.02 x 136.62 um) | Top, routed (508.36 x 322.65 um) |
|---|---|
| ![slice](doc/images/vmem_slice_final.png) | ![top](doc/images/vmem_final.png) |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
its `sta`, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`. `scripts/setup.sh`
installs the Debian packages the project uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing, from a clean checkout (`.ci/run` passed in 30 minutes from a clean clone of commit 6670914 with an empty HOME, at 8 and 4 threads, 5 RTL and 13 layout steps, none failed, beside a sign-off release run for its first 18 minutes) |
| `make final-vmem_slice`, `make final-vmem` | each level through routing, ECO, GDS and timing per corner |
| `make check-floorplan-vmem` | the placed top against its floorplan and scan targets |
| `make scan-shift-vmem`, `make fourstate` | scan shift through every chain, four-state reset run |
| `make scan-capture-vmem` | scan load, capture and unload of the netlist by the chain order files (outside CI) |
| `make fourstate-netlist-vmem` | four-state reset run on the routed netlist, `-vmem_slice` for the slice (outside CI) |
| `make miters` | proofs of the surviving mutants' miters, `runs/mutants.rst` (outside CI) |
| `make own-checks` | flat timing, skew, clock slew, SLVT, IR sum and bench figures (flat sessions `FLAT_JOBS` at a time on `FLAT_THREADS` each) |
| `make model` | the Murphi models of ordering and flow control (outside CI) |
| `make handoff` | hand-off views of both levels of a revision, then their check (`make check-handoff`) |
| `make final-vmem_late`, `make signoff-late` | the late revision by ECO on the routed top, and its sign-off, ECO count, flow gate, SLVT share and equivalence |
| `make design-vmem_late` | the late top's design description for sign-off, from `design.json` |
| `make check-flow-vmem_late`, `make slvt-share-vmem_late` | the late top's flow gate, read against its own pending rows, and its SLVT share |
| `make equivalence-rtl` | proof that each module changed since release 1.0 equals its release RTL (in CI; needs the git history) |
| `make margins-vmem_late` | the base top timed against the late budgets, with ports 4 to 7 at their late pins |
| `make signoff` | both levels from scratch, the full sign-off of each and the own checks, with the late top built beside the slice's sign-off and signed off beside the own checks (`THREADS`, `SIGNOFF_THREADS`, `LATE_THREADS` 8 by default, `SIGNOFF_FLAT` for the flat sessions, two at a time on three threads); it samples the machine's memory every 10 s into `build/signoff/memory.tsv` and prints the peak and the run time (release 1.1's run: 2 h 16 min at `THREADS=12`, peak 40.2 GiB) |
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
