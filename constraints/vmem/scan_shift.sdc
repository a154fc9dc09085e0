# ============================================================================
# scan_shift.sdc : scan shift constraints of vmem
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

source [file join [file dirname [info script]] common.sdc]

# The block is not functional in scan shift, so the assertion of a reset is
# not timed to the ports, whose budgets here exceed the reset bounds.
set ::sta_preset_clear_arcs_enabled 0

set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period against its own clock. Scan
# enable is timed as a core scan input, not held, so that its tree to every
# scan flip-flop and clock gate meets the shift period, and each
# flip-flop's functional and scan inputs are both timed.
set core_inputs    [concat $request_inputs $core_scan_inputs]
set core_outputs   [concat $request_outputs $load_outputs $core_scan_outputs]
set fabric_inputs  [concat $ahb_inputs $fabric_scan_inputs]
set fabric_outputs [concat $ahb_outputs $fabric_scan_outputs]

set_input_delay  {*}$core   -min 0    $core_inputs
set_input_delay  {*}$core   -max 4000 $core_inputs
set_output_delay {*}$core   -min 0    $core_outputs
set_output_delay {*}$core   -max 4000 $core_outputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_input_delay  {*}$fabric -max 4000 $fabric_inputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
