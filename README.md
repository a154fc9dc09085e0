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

| Slice, placed (115.02 x 136.62 um) | Top, placed (502.36 x 294.84 um) |
|---|---|
| ![slice](doc/images/vmem_slice_place.png) | ![top](doc/images/vmem_place.png) |

The design is **not signed off**. The full sign-off command has not yet been
run on either level; the slice is routed and the top is placed.

## Targets and results

The figures below come from the runs named, recorded in `runs/`. Slice run 16
used the RTL of commit a241425; top run T14 the RTL of commit 6c66931 with the
slice constraints of commit 1421380. Bench figures come from the testbench's
workload run on the RTL of commit 6c66931. Figures that rest on the macros'
typical-only Liberty are estimates.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 714 ps | slice -16.6 ps routed, extracted; top +0.1 ps placed | 16, T14 | open |
| Hold at FF | 0 ps | slice +4.5 ps routed; top not run | 16 | open |
| Throughput | 8 elements per cycle | 8.000 | bench `test=workload` | met |
| Load latency without conflicts | 12 cycles | 11 | bench `test=workload` | met |
| SLVT share | at most 32% | slice 13.9%, top 29.2% (placed) | 16, T14 | met at placement |
| Slice utilization at start | 62% | 62.0% | 16 | met |
| Outline aspect | about 1.6 to 1 | 1.70 to 1 | T14 | open, listed |
| Clock skew | 60 ps slice, 120 ps hierarchy | slice 14.7 ps between registers; hierarchy not run | 15 | open |
| Static IR drop | 2% per rail, 1% each level | top's own cells 0.73% VDD, 0.76% VSS; slices' current not counted | T11 | open |
| Cells as placed | about 295,000 | about 267,000 (26,251 per slice, 57,233 top) | 16, T14 | see runs/slice_first_synthesis.rst |
| Router DRC | 0 | slice 0; top not routed | 16 | open at the top |
| Port budgets, skew at port registers | limits files | not yet measured by sign-off | | open |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the RTL of
both levels at full size, the reference model and the twelve-run testbench,
the protocol models (`make model`), constraints by mode for both levels, the
flow from synthesis to GDS for the slice and to placement for the top, the
floorplan and scan check, and the landing checks.

Open:
- The top does not route yet: its global route overflows in the spine, where
  more nets cross the segment over column 1 than it has tracks (design review
  R9). Its clock tree, routing, hold at FF and scan-shift timing are not run.
- The routed slice misses setup by 16.6 ps at SS.
- The top's outline is 1.70 to 1 with the current slice outline, against about
  1.6 (listed in `signoff/pending`).
- The full sign-off command, flat timing across the hierarchy, the scan shift
  simulation, the four-state reset simulation and IR drop with the slices'
  current have not been run. RTL freeze is not declared.
- The late-change revision has not been started.

`signoff/pending` lists every open sign-off item with its reason.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. `scripts/setup.sh` installs the Debian packages
the project uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing, from a clean checkout |
| `make place-vmem_slice`, `make final-vmem_slice` | slice placement, routing, GDS and timing |
| `make place-vmem` | top placement, with slice views from its placement |
| `make check-floorplan-vmem` | the placed top against its floorplan and scan targets |
| `make model` | the Murphi models of ordering and flow control (outside CI) |
| `make signoff` | the full sign-off of the slice and then the top |
| `make help` | every target |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files, and a stage reruns when the content of its
inputs changes.
