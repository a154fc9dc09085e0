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
built from commit 63932b9** (`doc/release.rst`) and release 1.0 from commit
802a5fe. **The current layout is not signed off**: release 1.2's locked
power goals are open at every level, and no work on them has started. Since release 1.1 the constraints time the assertion of each reset
through its synchronizers' clear arcs to the outputs that they gate, and
`rst_n` enters on the north edge over repeater wires of its own
(`runs/reset_assertion.rst`). In one `make signoff` run from a clean clone
of commit c547169, `signoff run` printed SIGNOFF OPEN for the slice
`vmem_slice` (run 29) and for the base top `vmem` (run R34), each with that
goal alone open (the top's check of its levels reads the slice's OPEN).
`make signoff-late` on the same build, with the clone brought to commit
4d7ee9c, which changes the late ECO, the pending rows, the layout picture
and documents alone, printed SIGNOFF OPEN for the late revision
`vmem_late` (run L15), with the same goal open. The goal stands in
`signoff/pending`. Both revisions meet every reset assertion bound.

## Targets and results

The figures below come from `make signoff THREADS=12` run once on a clean
clone of commit c547169 with an empty build folder, and `make signoff-late
THREADS=8` on the same build after the clone was brought to commit 4d7ee9c
(runs/signoff.csv, `runs/reset_assertion.rst`). The make signoff run's own
late revision, L13 on the late ECO of commit c547169, read SIGNOFF OPEN
with its reset assertion paths 35.5 ps over the late bound at worst, on
four ends, and L14 on that of commit 962588d with `req0_ready` 2.5 ps
over; L15 replaces both. The run rebuilt slice run 29 unchanged from
release 1.1. Later commits change
documents only. Sign-off's `lock` check compared the locked limits in that
clone and passed. Figures that rest on the macros' typical-only Liberty are
estimates.

### Base revision

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +3.7 ps; top +10.4 ps (TT +138.8, FF +174.6 ps) | 29, R34 | met |
| Hold, both modes, every corner | 0 ps | slice +5.6 ps; top +5.9 ps (both at FF) | 29, R34 | met |
| Reset assertion to the gated ports, SS | 428 ps to `ld<p>_valid`, 393 ps to `req<p>_ready`, 750 ps from `hresetn` | 348.7 ps (`ld4_valid`), 320.6 ps (`req0_ready`), 294.3 ps (`hreadyout`) | R34 | met |
| Port-register skew | 5% of the period (35.7 ps) | slice 30.2 ps; top 32.1 ps at SS | 29, R34 | met |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 99.0%, slice 99.1% and 98.3% | 29, R34 | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 20, slice 29 and 18 | 29, R34 | met |
| Static IR drop | 1% each level, 2% together | slice 0.84% VDD and 0.81% VSS; top 0.59% VDD and 0.47% VSS | 29, R34 | met |
| Slew, Liberty and SDC limits | 0.32 ns | none over the limit at any corner | 29, R34 | met |
| SLVT share | at most 32% of cells | slice 17.9%, top 31.0% of 58,430 | 29, R34 | met |
| Slice utilization at start | 62% | 62.1% (69.8% routed) | 29 | met |
| Outline | 508.356 x 322.65 um, slice 115.02 x 136.62 um | as locked (164,021 and 15,714 um2) | 29, R34 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | sign-off: slice 37.7 ps, top registers 45.8 ps; own check across both levels 98.0 ps at SS, 77.1 ps at TT, 67.5 ps at FF (below) | 29, R34 | met |
| Router and sign-off DRC | 0 | 0 at both levels | 29, R34 | met |
| Cells after layout | about 295,000 | 289,558 (28,891 per slice, 58,430 top) | 29, R34 | met |
| Power at TT, workload | release 1.2: slice 48.0 mW, top 440.0 mW | 619.6 mW (slices 70.8 mW each) | 29, R34 | not worked on, pending |

### Late revision

The late revision L15 is an ECO on the routed top of R34 (`make
final-vmem_late`), judged against `signoff/vmem_late.toml`, whose limits are
the base's with the late change's two budgets.

| Target | Limit | Result | State |
|---|---|---|---|
| Request inputs and ready, load-data outputs | 393 ps, 357 ps (func, SS) | +0.56 ps at SS, every end met, the reset assertion paths among them (`req0_ready` the worst), `ld4_valid` to `ld7_valid` at their late pins +18.6 ps at worst; TT +66.9 ps, FF +102.7 ps | met |
| Hold, both modes, every corner | 0 ps | +5.6 ps (FF) | met |
| Frozen logic, clock tree, outline, pins and pin order but ports 4 to 7 | sign-off's frozen check | 0 changes in each | met |
| Instances added, resized or moved | 3% of each level | slice 0%; top 0.27% (2 added, 1 removed, 151 resized of which 129 flavour only, 1 moved, of 58,438; sign-off's frozen check counts 17 moved, as it counts a resized cell that moved in both) | met |
| Equivalence to the frozen RTL | proof | sign-off's equiv and rtl pass; the own proof of the final netlist passes | met |
| Port-register skew, IR, DRC, LVS, routing, power | the base's limits | 32.1 ps; VDD 0.59%, VSS 0.47%; 0; pass; pass; 619.7 mW | met but power, see the base |

### Own checks

The project's own checks of the same run, on sign-off's exported netlists
and parasitics of the base revision, are listed below.

| Own check | Limit | Result | State |
|---|---|---|---|
| Flat setup across both levels, func | 0 | +9.9 ps at SS, +138.8 ps at TT, +168.8 ps at FF; 0 of 134,489 ends under 0 at SS | met |
| Flat setup, scan_shift | 0 | +271.1 ps at SS, +464.7 ps at TT, +533.6 ps at FF | met |
| Flat hold, both modes | 0 | +27.1 ps at SS, +14.9 ps at TT, +5.9 ps at FF | met |
| Reset assertion to the gated ports, flat | the bounds above | SS: `ld<p>_valid` +79.3 ps, `req<p>_ready` +72.4 ps, `hreadyout` +455.7 ps, `hresp` +476.1 ps | met |
| Crossing paths, func SS | 0 | top to slice +9.9 ps, slice to top +14.2 ps, slice to slice +16.6 ps | met |
| Clock skew, every register of both levels | 60 ps slice, 120 ps hierarchy | hierarchy 98.0 ps SS, 77.1 ps TT, 67.5 ps FF | met |
| Clock slew | none in the SDC | 6 rows of information only: the constraints set no clock-path slew limit; sign-off's clocks check holds clock-pin slew at TT to 60 ps (top 27.3 ps) | not judged |
| SLVT share | 32% | slice 17.9%, top 31.0% | met |
| IR drop, both levels added | 2% | 1.43% VDD, 1.28% VSS | met |
| Bench figures | 8 elements per cycle, 12 cycles | 8, 11 | met |

The own-check tables of the base ended with no failed row (flat timing 102
rows, clock skew 126, clock slew 6, SLVT 2, IR 6, bench 6).

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size and its freeze, the reference
model and the twelve-run testbench, which predicts every ready and release
cycle from a cycle model of the pipeline, coverage and mutants at both levels
in CI, the protocol models (`make model`), constraints by mode with `scan_en`
timed in the shift mode and the assertion of both resets timed to the ports
that they gate, both levels' flows through routing, ECO on extracted wires
and GDS, the base top built for both revisions' budgets
(`runs/top_late_budgets.rst`) with its reset wires and port gates placed for
the assertion bounds (`runs/reset_assertion.rst`), the late revision's ECO
within 0.27% of the top's instances (run L15, `runs/late_eco.rst`,
`runs/reset_assertion.rst`), the late constraints that source the base's
and override the two budgets, the power grid that feeds every slice strap
along its whole length and the spine's north rows from a foot strap across
the die (`runs/top_power_grid.rst`), the scan shift and scan capture tests
against the chain order files, the four-state reset runs on RTL and routed
netlists, the surviving mutants' miters (`make miters`), the hand-off views
of both revisions, whose top Liberty models carry an arc from each reset to
the outputs it gates (`make handoff` and `make handoff REVISION=late` on the
build of the make signoff run of commit c547169, the late one on L15 of
commit 4d7ee9c, each check 20 rows, none failed), releases 1.0 and 1.1 (`doc/release.rst`) and the project's own
checks, which `make signoff` runs.

Open (`signoff/pending`):
- Release 1.2's locked power goals (slice 48.0 mW, top 440.0 mW at TT, the
  late top too), on which no work has started: 70.8 mW and 619.6 mW now.
  Until they are met no level can read SIGNOFF PASS.
- Mutant 6 of the top (request stage, port 5's `room_without_load` stuck at
  1 in `ready_push`, `rtl/vmem_request_stage.sv` line 222) survives. It lets
  port 5 take a 65th outstanding load in a cycle in which another port
  transfers, which the interface forbids, and the locked testbench never
  holds a port at 64 outstanding loads while another port transfers. No
  miter can show it harmless, and the bench may not change, so it stays a
  listed weakness (`runs/mutants.rst`, section 6). The mutants check passes
  with 28 of 30.

Known weaknesses: the slice's setup margin is 3.7 ps and the top's hold
margin 5.9 ps (5.6 ps in the late revision); the late revision's
`req0_ready` meets its reset assertion bound by 0.56 ps; the top's
port-register skew is 32.1 ps against 35.7 ps. The flow's result moves by
several ps with small changes of its inputs: of six layouts of the reset
wires, two missed the base's own setup by some 20 ps on paths away from any
change (`runs/reset_assertion.rst`). The late ECO judges its steps on the
router's extraction, which reads the base's path to `req0_ready` 6.2 ps
better than the final stage's extraction, whose figures equal sign-off's; in
run L14 a stronger gate on that path's trunk cost it 2.9 ps unseen, and the
size step now keeps the drive of cells on the base's held nets. Sign-off's
deck judges a drawn sample of windows. The bench keeps one freedom, the core
edge of a THRESHOLD write (interface section 3.5), and its stimulus depends
on the start state through the unreset `core_up` synchronizer. Four mutants
survive (top 4 and 6, slice 4, 94 and 108); `make miters` proves that top 4
and the slice's three change no value the interface defines, with the slice
4 proof leaving the counters to an argument, and top 6 is the open item
above (`runs/mutants.rst`). The scan and four-state netlist benches run the
cells' zero-delay models. The late ECO's gate copies went through sign-off's
frozen and equivalence checks in runs L13 to L15, its pin swaps in no run
that changed a cell (`runs/late_eco.rst`, section 13). Its step for the
reset paths to the moved ports moves cells by a rule of the floorplan, not
by its timer, and is judged by the final stage's timing and sign-off alone.
The skew across the hierarchy grows most at SS (98.0 ps against 77.1 ps at
TT; release 1.1 87.8 ps). The reset assertion bound of one period also
reaches register inputs behind the clear arcs, where it serves no rule of
the interface and cost one layout its base timing. In the make signoff run
the machine's memory in use peaked at 36.44 GiB.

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
| `make ci` | the test command: every check of a landing, from a clean checkout (`.ci/run` passed in 26 minutes from a clean clone of commit 4d7ee9c with an empty HOME, at 8 and 4 threads, 5 RTL and 13 layout steps, none failed, beside the late revision's sign-off and hand-off runs) |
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
| `make signoff` | both levels from scratch, the full sign-off of each and the own checks, with the late top built beside the slice's sign-off and signed off beside the own checks (`THREADS`, `SIGNOFF_THREADS`, `LATE_THREADS` 8 by default, `SIGNOFF_FLAT` for the flat sessions, two at a time on three threads); it samples the machine's memory every 10 s into `build/signoff/memory.tsv` and prints the peak and the run time (release 1.1's run: 2 h 16 min at `THREADS=12`, peak 40.2 GiB; the run of commit c547169: 1 h 57 min, peak 36.4 GiB) |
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
