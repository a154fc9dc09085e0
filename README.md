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
off** (SIGNOFF PASS, run 28). **The top is not**: its routing, DRC, LVS,
electrical, equivalence, bench, coverage and mutants checks pass, and four
items stay open with their causes in `signoff/pending`. SS setup misses by
6.1 ps on two dequeue-pulse ends of slice 3 (from -147 ps in run R6); the
load-data registers of port 7 stand 36.8 ps from the mean clock arrival
against 35.7 ps; the static IR drop reads 3.24% on VDD and 3.04% on VSS
against 1%; and the late revision misses its tighter request budgets. The
make signoff run read sign-off's crossing check failed on the functional
`scan_in` paths into the slices, which a later commit lists (see below).

## Targets and results

The figures below come from `make signoff` run once on a clean clone of
commit 4b7a363 with an empty build folder and an empty HOME (slice run 28 and
top run R15 in `runs/`, figures in `runs/signoff.csv`). Before the run's
late-revision step the clone was moved to commit 5ba34c1, which changes only
the late revision's constraints, the sign-off configurations' crossing lists
and documents, so every file that the base's steps read is the same in both.
Later commits change pending rows and documents only. `.ci/run` passed from
a clean clone with an empty HOME on commit 4b7a363 in 23 minutes. Figures
that rest on the macros' typical-only Liberty are estimates.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +1.4 ps; top -6.1 ps on 2 of 21,731 ends (TT +109.8, FF +158.4 ps) | 28, R15 | slice met, top open |
| Hold at FF, both modes | 0 ps | slice +4.8 ps; top +9.2 ps | 28, R15 | met |
| Port-register skew | 5% of the period (35.7 ps) | slice 30.4 ps; top 36.8 ps (load-data registers of port 7) | 28, R15 | slice met, top open |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 98.9%, slice 99.1% and 98.3% | 28, R15 | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 and 20, slice 29 and 18 | 28, R15 | met |
| SLVT share | at most 32% of cells | slice 17.8%, top 30.1% | 28, R15 | met |
| Slice utilization at start | 62% | 62.1% (69.9% routed) | 28 | met |
| Outline | 508.356 x 322.65 um, slice 115.02 x 136.62 um | as locked (164,021 and 15,714 um2) | 28, R15 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | sign-off: slice 38.0 ps, top registers 55.7 ps; own check across both levels 90.3 ps at SS (below) | 28, R15 | met |
| Static IR drop | 1% each level, 2% together | slice 0.59%; top 3.24% VDD and 3.04% VSS | 28, R15 | slice met, top open |
| Router and sign-off DRC | 0 | 0 at both levels (sign-off's deck on a drawn sample of windows: 36 of 168 in the slice, 337 of 1,683 in the top) | 28, R15 | met |
| Cells after layout | about 295,000 | 291,035 (29,243 per slice, 57,091 top) | 28, R15 | met |
| Power at TT, workload | .. | 617.7 mW (slices 70.8 mW each) | 28, R15 | estimate |

The project's own checks of the same run, on sign-off's exported netlists
and parasitics, are listed below. The run's flat-timing step was stopped part
way, when parallel session commands, started to speed the six flat sessions
up, were ended by a pattern that also matched the run's own session
process. Five sessions completed, and the run's clock-skew step passed all
126 rows. The func FF session failed on a duplicate of itself and was being
rerun by the clock-slew step when this README was written, so flat timing at
func FF is not read in this run, and the run's remaining own-check tables and
its late-revision sign-off had not ended at that time.

| Own check | Limit | Result | State |
|---|---|---|---|
| Flat setup across both levels, func SS | 0 | -118.4 ps on scan_in into the slices' first scan flops, which the constraints make false at the slices' pins, a point that the flat netlist does not end at; true paths -2.8 ps (the dequeue pulses of slice 3) | open |
| Flat setup, func TT and scan_shift SS, TT, FF | 0 | func TT +42.7 ps; scan_shift +280 ps at SS, +469 ps at TT, +537 ps at FF; func FF not read | met where read |
| Flat hold, both modes | 0 | +27.2 ps SS, +15.7 ps TT, +8.9 ps FF (scan_shift); no end under 0 in the sessions read | met where read |
| Clock skew, own check, every register of both levels | 60 ps slice, 120 ps hierarchy | slice 38.0 ps SS, 26.1 ps TT and FF; hierarchy 90.3 ps SS, 71.1 ps TT, 62.9 ps FF | met |
| Crossing paths, func SS | 0 | top to slice +10.0 ps, slice to slice +22.1 ps, slice to top -2.8 ps | open (slice to top) |
| SLVT share | 32% | slice 17.8%, top 30.1% | met |
| IR drop, both levels added | 2% | 3.84% VDD, 3.61% VSS | open |
| Bench figures | 8 elements per cycle, 12 cycles | 8, 11 | met |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size and its freeze, the reference
model and the twelve-run testbench, which predicts every ready and release
cycle from a cycle model of the pipeline, coverage and mutants at both levels
in CI, the protocol models (`make model`), constraints by mode with `scan_en`
timed in the shift mode, both levels' flows through routing, ECO on extracted
wires and GDS, with final slack within 1 ps of sign-off's, the slice's
sign-off, the top's SS setup from -147 ps to -6.1 ps (wire estimates from the
extraction rules, repair on global routes, `runs/top_timing.rst`), the top's
routing, DRC, LVS, electrical and equivalence, the scan shift and scan
capture tests against the chain order files, the four-state reset runs on
RTL and routed netlists, the surviving mutants' miters (`make miters`), the
hand-off views of the base revision (`make handoff`, its check passes 20
rows), and the project's own checks, which `make signoff` runs (this run's
are partly read, see above).

Open (`signoff/pending`):
- Top SS setup, -6.1 ps on the two dequeue-pulse ends of slice 3 into the
  launch unit (335 um across the die). The eco stage reads them inside its
  margin, and they lose it when the nets that its hold repair touches are
  routed again; a second repair round was not tried.
- Top port-register skew, 36.8 ps against 35.7 ps, on 16 load-data
  registers of port 7 in the east strip, which the tree placed +21.7 ps from
  the mean on estimates and +33 ps once routed.
- Top static IR drop, 3.24% on VDD and 3.04% on VSS. The sign-off analysis
  feeds each slice supply strap (21 per rail, 0.12 um of M5) its 4.8 mA share
  at the strap's mid-height. The grid of run G3 puts M8 straps with stacks
  there and brought the drop down from 21% and 37%, but one eight-cut stack
  is 3.5 ohm, so no top grid gets under 2.4% while each slice supply pin is
  one full-height strap (`runs/top_power_grid.rst`). The top's own cells read
  at most 0.69% and 0.82%.
- The late revision: built by `make final-vmem_late` as an ECO on the base's
  routed top of R15: ports 4 to 7 move to the north edge, equivalence and
  sign-off's frozen check pass, and about 1.7% of the top's instances change.
  Its request inputs miss the 393 ps budget by 54.8 ps at SS on 52 ends (the
  slots' clock-gate enables and the counters behind `req<p>_valid`), which
  the frozen clock tree and logic put out of the ECO's reach after three
  attempts (`runs/late_eco.rst`); its IR and port-register skew are the
  base's. Its full sign-off in the make signoff run passed frozen,
  crossings, equivalence, rtl, LVS, routing, electrical, power, bench,
  coverage and mutants, and read slack, clocks and IR open, when this README
  was written; its DRC and verdict had not ended. Its hand-off views were not
  built.
- Sign-off's crossing check of the make signoff run failed on the functional
  `scan_in` paths into the slices, which the constraints make false because
  no slice flip-flop takes its scan input while `scan_en` is low. Commit
  5ba34c1 lists them as a static crossing; `--only crossings` on the same
  layout then passes. The top's full verdict with that entry was not rerun.
- Release 1.0 is not declared: `signoff run --release` was not run on any
  configuration.

Known weaknesses of the checks: the bench keeps one freedom, the core edge
of a THRESHOLD write (interface section 3.5), and its stimulus depends on the
start state through the unreset `core_up` synchronizer. Four mutants survive
(top 4, slice 4, 94 and 108); `make miters` proves that none changes a value
the interface defines, with the slice 4 proof leaving the counters to an
argument (`runs/mutants.rst`). The scan and four-state netlist benches run
the cells' zero-delay models. Sign-off's DRC samples windows of the die, not
all of it. The late revision's constraint files are copies of the base's
with two budgets changed, and nothing checks that they stay so.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
its `sta`, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`. `scripts/setup.sh`
installs the Debian packages the project uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing, from a clean checkout (23 minutes from a clean clone at 8 and 4 threads) |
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
| `make signoff` | both levels from scratch, the full sign-off of each and the own checks, with the late top built and signed off beside them (`THREADS`, `SIGNOFF_THREADS`, `LATE_THREADS`) |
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
