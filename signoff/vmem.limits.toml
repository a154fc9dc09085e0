# Denbigh-VMEM top: the specification's limits for the top level vmem
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks route to M7 over the slices
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks: core and fabric in func, both at the scan shift rate in scan_shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714                  # core clock, 1.40 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.25                   # AHB-Lite fabric clock, 800 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.321]            # request ports, 45% of the core period
output_ns = [0.0, 0.321]           # ready, 45% of the core period

[[timing.port]]
name = ["ld*"]
modes = ["func"]
output_ns = [0.0, 0.286]           # load data, 40% of the core period

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.500]            # AHB-Lite, 40% of the fabric period
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan*"]
input_pct = [0.0, 40.0]            # scan I/O, 40% of its clock's period in every mode
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]            # every other port while shifting, 40% of the shift period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: eight elements per cycle (89.6 GB/s at 1.40 GHz)
[[goal]]
figure = "bench_elements_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 508.356 x 322.65 um, about 1.6 to 1, eight
# slices at their starting utilization of 62% with the channels, spine and strips
[[goal]]
figure = "die_area_um2"
max = 164022

# Power at TT on the sustained workload, the slices' own figures included:
# release 1.2's recovery from 619.5 mW, with the macros' clocks gated
[[goal]]
figure = "power_mw"
max = 440.0
