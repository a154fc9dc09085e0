# ============================================================================
# common.sdc : ports, derates and crossings of vmem in every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

foreach clock {clk hclk} {
  set_clock_uncertainty -setup 20 [get_clocks $clock]
  set_clock_uncertainty -hold  8  [get_clocks $clock]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The slices come with slow, typical and fast views, so no instance of the
# top has a typical view alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set request_inputs  [get_ports {req*_valid req*_store req*_addr req*_tag req*_wdata}]
set request_outputs [get_ports req*_ready]
set load_outputs    [get_ports {ld*_valid ld*_data}]
set ahb_inputs      [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_outputs     [get_ports {hreadyout hresp hrdata}]

# Chains 0 to 9 run through core-clock flip-flops (one per slice, two in
# the top) and chain 10 through the fabric-clock ones, so each chain's
# ports are timed against its own clock.
set fabric_chain      10
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_inputs    [concat [get_ports scan_en] $core_scan_inputs]
set fabric_scan_inputs  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_outputs [get_ports "scan_out\[$fabric_chain\]"]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n reaches the core reset synchronizers at the west strip and at the
# east edge. Bound both wires to one core period, so the two release in the
# same or adjacent cycles, and cut hold, because release is asynchronous.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches only the fabric reset synchronizer. It gets one fabric
# period as a bound and no hold check, for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Register crossing between hclk and clk
# ----------------------------------------------------------------------------

set request_sync [get_pins u_register_file.u_request_sync.stage1*/D]
set ack_sync     [get_pins {u_control_slave.u_ack_sync.stage1*/D u_control_slave.u_core_sync.stage1*/D}]
set fabric_held  [get_cells {u_control_slave.cross_addr* u_control_slave.cross_write* u_control_slave.cross_wdata*}]
set core_held    [get_cells u_register_file.cross_rdata*]

# The clocks are asynchronous. The request, acknowledge and core-up flags
# enter two-flop synchronizers, bounded to one core period. The held fields
# are read only after the flag that follows them has passed its
# synchronizer, at least two periods of the reading clock later. The fabric
# fields fan out through the core's register decode across the west strip,
# so they get one and a half core periods, which still leaves half a period.
# Every crossing's hold check is cut.
set_max_delay 714  -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold                     -from [get_clocks hclk] -to $request_sync
set_max_delay 714  -ignore_clock_latency -from [get_clocks clk]  -to $ack_sync
set_false_path -hold                     -from [get_clocks clk]  -to $ack_sync
set_max_delay 1071 -ignore_clock_latency -from $fabric_held      -to [get_clocks clk]
set_false_path -hold                     -from $fabric_held      -to [get_clocks clk]
set_max_delay 714  -ignore_clock_latency -from $core_held        -to [get_clocks hclk]
set_false_path -hold                     -from $core_held        -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
