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
115.02 x 136.62 um and the top at 508.356 x 322.65 um. **Release 1.0 is
built from commit 802a5fe** (`doc/release.rst`). **Both levels of the base
revision are signed off**: `signoff run` printed SIGNOFF PASS for the slice
`vmem_slice` (run 29) and the top `vmem` (run R18) in one `make signoff` run
from a clean clone of that commit, and again under `--release`. **The late
revision is not signed off**: built by ECO within 1.31% of the top's
instances, it misses the tightened 393 ps request-input budget by 26.4 ps at
SS on 37 ends (run L7, open in `signoff/pending` after attempts L3 to L7);
its other sign-off checks pass.

## Targets and results

The figures below come from `make signoff THREADS=12 LATE_THREADS=4` run
once on a clean clone of commit 802a5fe with an empty build folder and an
empty HOME (runs/signoff.csv, `runs/release.rst`). That run rebuilt slice
run 29 and top run R18 with the figures that the make signoff run of
commit 1328478 had recorded, every one equal, and built the late revision
L7. Later commits change documents only. Sign-off's `lock` check compared
the locked limits in that clone and passed. Figures that rest on the
macros' typical-only Liberty are estimates.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +3.7 ps; top +3.4 ps (TT +112.5, FF +163.7 ps) | 29, R18 | met |
| Hold, both modes, every corner | 0 ps | slice +5.6 ps; top +5.9 ps (both at FF) | 29, R18 | met |
| Port-register skew | 5% of the period (35.7 ps) | slice 30.2 ps; top 24.0 ps | 29, R18 | met |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 98.9%, slice 99.1% and 98.3% | 29, R18 | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 and 20, slice 29 and 18 | 29, R18 | met |
| Static IR drop | 1% each level, 2% together | slice 0.84% VDD and 0.81% VSS; top 0.63% VDD and 0.94% VSS | 29, R18 | met |
| SLVT share | at most 32% of cells | slice 17.9%, top 31.0% | 29, R18 | met |
| Slice utilization at start | 62% | 62.1% (69.8% routed) | 29 | met |
| Outline | 508.356 x 322.65 um, slice 115.02 x 136.62 um | as locked (164,021 and 15,714 um2) | 29, R18 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | sign-off: slice 37.7 ps, top registers 70.2 ps; own check across both levels 102.8 ps at SS (below) | 29, R18 | met |
| Router and sign-off DRC | 0 | 0 at both levels (sign-off's deck on a drawn sample of windows: 36 of 168 in the slice, 337 of 1,683 in the top) | 29, R18 | met |
| Cells after layout | about 295,000 | 290,687 (28,891 per slice, 59,559 top) | 29, R18 | met |
| Power at TT, workload | .. | 619.1 mW (slices 70.8 mW each) | 29, R18 | estimate |

The project's own checks of the same run, on sign-off's exported netlists
and parasitics, are listed below.

| Own check | Limit | Result | State |
|---|---|---|---|
| Flat setup across both levels, func | 0 | +5.6 ps at SS (slice 6 into slice 2's grant through the top), +112.5 ps at TT, +163.7 ps at FF; 1 of 134,441 ends under +10 ps at SS | met |
| Flat setup, scan_shift | 0 | +317.9 ps at SS, +444.2 ps at TT, +513.4 ps at FF | met |
| Flat hold, both modes | 0 | +10.3 ps at SS, +9.2 ps at TT, +5.9 ps at FF | met |
| Crossing paths, func SS | 0 | top to slice +10.6 ps, slice to top +22.1 ps, slice to slice +5.6 ps | met |
| Clock skew, every register of both levels | 60 ps slice, 120 ps hierarchy | slice 37.7 ps SS, 25.6 ps TT, 26.2 ps FF; hierarchy 102.8 ps SS, 68.9 ps TT, 66.3 ps FF | met |
| Clock slew | none in the SDC | 6 rows of information only: the constraints set no clock-path slew limit, so the own check judges nothing; sign-off's clocks check holds clock-pin slew at TT to 60 ps (top 30.4 ps) | not judged |
| SLVT share | 32% | slice 17.9%, top 31.0% | met |
| IR drop, both levels added | 2% | 1.47% VDD, 1.75% VSS | met |
| Bench figures | 8 elements per cycle, 12 cycles | 8, 11 | met |

The six own-check tables ended with no failed row (flat timing 90 rows,
clock skew 126, clock slew 6, SLVT 2, IR 6, bench 6).

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size and its freeze, the reference
model and the twelve-run testbench, which predicts every ready and release
cycle from a cycle model of the pipeline, coverage and mutants at both levels
in CI, the protocol models (`make model`), constraints by mode with `scan_en`
timed in the shift mode, both levels' flows through routing, ECO on extracted
wires and GDS, with final slack within 1 ps of sign-off's, sign-off of the
base revision at both levels (SS setup from -147 ps in run R6 to +3.4 ps:
wire estimates from the extraction rules, repair on global routes, a second
eco round and a trim of threshold flavours on the routed top,
`runs/top_timing.rst`), the power grid that feeds every slice strap along
its whole length (the slices' supply pins are feed pads, `runs/top_power_grid.rst`),
the scan shift and scan capture tests against the chain order files, the
four-state reset runs on RTL and routed netlists, the surviving mutants'
miters (`make miters`), the late revision's ECO within 1.31% of the top's
instances with its clock tree, registers and RTL unchanged (run L7), the
hand-off views of both revisions (`make handoff` and `make handoff
REVISION=late` on the build of the make signoff run of commit 802a5fe, each
check 20 rows, none failed), release 1.0 (`doc/release.rst`) and the
project's own checks, which `make signoff` runs.

Open (`signoff/pending`):
- The late revision (run L7, table below): built by `make final-vmem_late`
  as an ECO on the routed top of R18 within 1.31% of the top's instances.
  Its request inputs miss the 393 ps budget by 26.4 ps at SS on 37 ends
  (the ready registers, outstanding and tag counters and the slots'
  clock-gate enables behind `req<p>_valid`, clocked 60 to 135 ps before
  the register that the port delays count from), which the frozen clock
  tree and logic leave out of the ECO's reach after the attempts of runs L3
  to L7 (`runs/late_eco.rst`). Run L6 had read -25.2 ps with 5.76% of the
  instances changed, over the 3% that the ECO may change; L7's give-back
  step keeps the changes that hold their ends and takes back the rest.
- `make signoff` ends with a failed status from the late revision's flow
  gate, whose setup row reads the same miss (-26.5 ps) and can have no
  pending row of its own (the late top keeps the design's name, and a row
  would cover the base's gate too). In the make signoff run the late
  revision's sign-off was killed by the out-of-memory killer while a release
  run shared the machine, and it was run again alone with the same command
  (`runs/release.rst`).
- `signoff run --release` (`runs/release.rst`): `vmem_slice` SIGNOFF PASS,
  `vmem` SIGNOFF PASS, `vmem_late` SIGNOFF FAIL on its open slack row alone
  (30 checks pass), as a release run allows nothing open.

### Late revision

The late revision L7 was built in the make signoff run of commit 802a5fe,
on the routed top of R18, and judged against `signoff/vmem_late.toml`. Its
sign-off verdict is SIGNOFF OPEN (29 checks pass; slack is open under its
pending row).

| Target | Limit | Result | State |
|---|---|---|---|
| Request inputs and ready, load-data outputs | 393 ps, 357 ps (func, SS) | setup -26.4 ps on 37 request-input ends (TT +57.6, FF +102.9 ps); moved load-data outputs +4.4 ps; hold +5.9 ps (FF) | open |
| Frozen logic, clock tree, outline, pins and pin order but ports 4 to 7 | sign-off's frozen check | 0 changes in each | met |
| Instances added, resized or moved | 3% of each level | slice 0%; top 1.31% (78 added, 2 removed, 703 resized of which 412 flavour only, 0 moved, of 59,567) | met |
| Equivalence to the frozen RTL | proof | sign-off's equiv and rtl pass; the own proof passes | met |
| Port-register skew, IR, DRC, LVS, routing, power | the base's limits | 24.2 ps; 0.63% and 0.94%; 0 (337 windows); pass; pass; 619.2 mW | met |
| SLVT share | 32% of cells | 31.9% of 59,635 cells (the own script run by hand on the late netlist; `make signoff` judges the base's netlists only) | met |
| Hand-off views | views held to one another | `make handoff REVISION=late`: 20 rows, none failed | met |
| Flow gate, final stage | 0 ps | SS setup -26.5 ps | failed |

Known weaknesses: the top's VSS drop (0.94%) sits 0.06 points under its limit,
at the spine's north row of cells over column 2, which hangs about 6 um of M5
from the spine's last VSS strap (a mirrored top pair of spine straps was built
in a trial, not signed off); the top's setup margin is 3.4 ps and its hold
margin 5.9 ps. The top's tightest ends are the return handover from slice 6's
`rt_port` through the half crossbar to slice 2's `rt_grant` (+3.4 ps) and the
broadcast into slice 7 (+10.8 ps); in run R17 they were the slot clock-gate
enables from the request ports, whose gates are clocked about 135 ps before
the register that the port delays count from. The flow's result moves by
several ps with small changes of its inputs: a slice view that differs by one
cell's flavour rebuilds the top from its placement, and the eco's second round
and trim then carry the last ps (run R17 read -10.3 ps in its final stage,
`runs/top_timing.rst`). Sign-off's deck judges a drawn sample of windows and
leaves 300,162 markers of 16 rules that stock blocks break too unjudged at the
top. The bench keeps one freedom, the core edge of a THRESHOLD write
(interface section 3.5), and its stimulus depends on the start state through
the unreset `core_up` synchronizer. Four mutants survive (top 4, slice 4, 94
and 108); `make miters` proves that none changes a value the interface
defines, with the slice 4 proof leaving the counters to an argument
(`runs/mutants.rst`). The scan and four-state netlist benches run the cells'
zero-delay models. The late revision's constraint files are copies of the
base's with two budgets changed, and nothing checks that they stay so. The
late revision's moved load-data outputs keep +4.4 ps at SS, since its
give-back step holds each path only to 5 ps or what it had; its SLVT share
is read by hand, not by `make signoff`. Two sign-off runs of the late
revision were killed by the out-of-memory killer on this 47 GB machine while
other sign-off runs shared it: the make signoff run's own in this release,
and the release run after the make signoff run of commit 1328478. The late
revision's sign-off wants about 14 GiB on its own, and `make signoff` runs
it beside the own checks' flat sessions.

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
| `make ci` | the test command: every check of a landing, from a clean checkout (`.ci/run` passed in 34 minutes from a clean clone of commit f16908d with an empty HOME, at 8 and 4 threads beside two sign-off runs) |
| `make final-vmem_slice`, `make final-vmem` | each level through routing, ECO, GDS and timing per corner |
| `make check-floorplan-vmem` | the placed top against its floorplan and scan targets |
| `make scan-shift-vmem`, `make fourstate` | scan shift through every chain, four-state reset run |
| `make scan-capture-vmem` | scan load, capture and unload of the netlist by the chain order files (outside CI) |
| `make fourstate-netlist-vmem` | four-state reset run on the routed netlist, `-vmem_slice` for the slice (outside CI) |
| `make miters` | proofs of the surviving mutants' miters, `runs/mutants.rst` (outside CI) |
| `make own-checks` | flat timing, skew, clock slew, SLVT, IR sum and bench figures (flat sessions `FLAT_JOBS` at a time on `FLAT_THREADS` each) |
| `make model` | the Murphi models of ordering and flow control (outside CI) |
| `make handoff` | hand-off views of both levels of a revision, then their check (`make check-handoff`) |
| `make final-vmem_late`, `make signoff-late` | the late revision by ECO on the routed top, and its sign-off, ECO count, flow gate and equivalence |
| `make margins-vmem_late` | the base top timed against the late budgets |
| `make signoff` | both levels from scratch, the full sign-off of each and the own checks, with the late top built and signed off beside them (`THREADS`, `SIGNOFF_THREADS`, `LATE_THREADS`); at its peak the late sign-off and three flat sessions hold about 35 GB, so nothing else of size should share a 47 GB machine |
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
