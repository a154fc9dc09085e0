# Denbigh-VMEM slice: the specification's limits for the hardened level vmem_slice
kind = "block"
kit = "asap7"
cells = 66000                      # ceiling: twice the 33,000-cell estimate of one slice

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 2% static drop per rail

[routing]
top_layer = "M5"                   # slices route M1 to M5; the top routes over them

[power]
macro_mw.fakeram_256x64 = 2.5      # per 256x64 bank macro
macro_mw.fakeregfile_64x64 = 1.2   # per 64x64 return-buffer macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714                  # core clock, 1.40 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.020]

# Outline fixed at RTL freeze: 115.02 x 136.62 um, 62% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 15715

# Power at TT on the sustained workload, macros' stated power included:
# release 1.2's recovery from 70.8 mW, with the macros' clocks gated
[[goal]]
figure = "power_mw"
max = 48.0
