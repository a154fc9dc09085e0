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

| Slice, routed (115.02 x 136.62 um, run 25) | Top, routed (508.36 x 314.01 um, run R4) |
|---|---|
| ![slice](doc/images/vmem_slice_final.png) | ![top](doc/images/vmem_final.png) |

**The slice is signed off** (SIGNOFF PASS, 27 checks, run 25). **The top is
not**: it is routed with router violations left (88 in run R4, 3,562 in the
CI build of commit e08a0a5, where the router stopped after six rounds), and its first full
sign-off run fails on slack, routing, LVS, IR drop, DRC, electrical and port
skew, each listed in `signoff/pending` with its cause.

## Targets and results

The figures below come from the runs named, recorded in `runs/`. CI passed on
commit ff9f7e1 from a clean clone in 30 minutes. Slice run 25
is the flow of commit 3cb3c8b on the RTL of commit 62ad6a2, and its sign-off
is recorded in `runs/signoff.csv`. Top run R4 is the flow of commit c77b08b on
the same RTL, with the views of an earlier routed slice. Bench, coverage and
mutant figures come from the sign-off command on commit 9302219. Figures that
rest on the macros' typical-only Liberty are estimates.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice +0.6 ps; top -238 ps (sign-off's extraction) | 25, R4 | slice met, top open |
| Hold at FF, both modes | 0 ps | slice +3.2 ps; top -18.5 ps | 25, R4 | slice met, top open |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| Coverage, lines and branches | 90% | top 99.3% and 99.0%, slice 99.1% and 98.4% | sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 20, slice 29 and 18 | sign-off | met |
| SLVT share | at most 32% of cells | slice 18.3%, top 28.2% (placed) | 25, P4 | met |
| Slice utilization at start | 62% | 62.0% (69.9% routed) | 25 | met |
| Outline aspect | about 1.6 to 1 | 1.62 to 1 | R4 | met |
| Clock skew | 60 ps slice, 120 ps hierarchy | slice 27.6 ps; hierarchy 78.8 ps at the tree, not measured on extracted wires | 25, R4 | slice met, top open |
| Static IR drop | 1% each level, 2% together | slice 0.59% VDD, 0.56% VSS; top 2.97% VDD, 2.61% VSS | 25, R4 | slice met, top open |
| Router and sign-off DRC | 0 | slice 0; top 88 router violations (3,562 in CI), 912 M6 width markers | 25, R4 | slice met, top open |
| Cells after layout | about 295,000 | about 290,800 (29,019 per slice, 58,679 top) | 25, R4 | see specification section 11.1 |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the RTL of both levels at full size, the reference model and the
twelve-run testbench with the protocol models' cases T1 to T6, coverage and
mutants at both levels, the protocol models (`make model`), constraints by
mode, the slice's flow through an ECO stage to GDS and its sign-off, the
top's floorplan, clock tree and route, the scan shift simulation of both
levels, the four-state reset simulation, and the project's own checks for
flat timing, skew, clock slew, SLVT share, summed IR drop and bench figures.

Open:
- The top's detailed route leaves shorts at the slices' pin edges, where
  pins stand 14 per um against 15.6 M7 tracks per um. A layout with shorts
  cannot be extracted, so the top's ECO stage repairs nothing and the flow
  times its final layout on placement estimates. Spreading the slice's pin
  groups, or a cell-free strip along each pin edge, is the next step.
- The top's slack: load data from the western slices needs about 750 ps of
  wire to the east strip against a 500 ps share, and the `rst_n` recovery
  misses by 90 ps. Both call for RTL changes (specification, section 13), so
  RTL freeze is not declared.
- The top's IR drop in the west strip, its via stacks' M6 width markers, a
  buffer tree for `scan_en`, and port skew on two port registers.
- The flow's own timer reads the slice's output paths 15 to 20 ps worse than
  sign-off, so its final report shows -5.8 ps at SS where sign-off passes; the
  flow gate lists this under a row of its own.
- Flat timing and skew across the hierarchy have scripts (`make flat-timing`,
  `make clock-skew`) but no result, because the top has no SPEF.
  `make signoff` has not been run from a clean checkout; the slice's sign-off
  was run on a build of the same files.
- The late-change revision has not been started.

Known weaknesses of the checks: the bench's model follows the return path only
roughly, so a test that runs a bank out of credits while returns back up can
see an unexplained fall of ready; the bench's stimulus depends on the start
state through the unreset `core_up` synchronizer; three top mutants and one
slice mutant survive with stated reasons (`runs/` and the sign-off reports).
The four-state reset run is on RTL, where an `if` on an unknown value can hide
it, and a shift test cannot see two flops exchanged within one chain.

`signoff/pending` lists every open sign-off item with its reason.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
its `sta`, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`. `scripts/setup.sh`
installs the Debian packages the project uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing, from a clean checkout (about 30 minutes on an idle machine at 8 threads, of which the top's detailed route takes 18) |
| `make final-vmem_slice`, `make final-vmem` | each level through routing, ECO, GDS and timing per corner |
| `make check-floorplan-vmem` | the placed top against its floorplan and scan targets |
| `make scan-shift-vmem`, `make fourstate` | scan shift through every chain, four-state reset run |
| `make own-checks` | flat timing, skew, clock slew, SLVT, IR sum and bench figures |
| `make model` | the Murphi models of ordering and flow control (outside CI) |
| `make signoff` | both levels from scratch, the full sign-off of each, then the own checks |
| `make help` | every target |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files, and a stage reruns when the content of its
inputs changes.
