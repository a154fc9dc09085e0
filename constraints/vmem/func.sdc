# ============================================================================
# func.sdc : functional mode constraints of vmem
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

create_clock -name clk  -period 714  [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]

# Scan enable is low in functional operation, so the clock gates follow
# their enables and every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Request ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -min 0   $request_inputs
set_input_delay  {*}$core -max 321 $request_inputs
set_output_delay {*}$core -min 0   $request_outputs
set_output_delay {*}$core -max 321 $request_outputs

# ----------------------------------------------------------------------------
# Load-data ports
# ----------------------------------------------------------------------------

set_output_delay {*}$core -min 0   $load_outputs
set_output_delay {*}$core -max 286 $load_outputs

# ----------------------------------------------------------------------------
# AHB-Lite ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_input_delay  {*}$fabric -max 500 $ahb_inputs
set_output_delay {*}$fabric -min 0   $ahb_outputs
set_output_delay {*}$fabric -max 500 $ahb_outputs

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------

# req<p>_ready, ld<p>_valid, hreadyout and hresp are gated by the port and
# fabric reset synchronizers, whose clear arcs take them low as soon as a
# reset is asserted, and the receiver must see them low at the next edge of
# their clock. The timer follows clear arcs only with this variable set.
# The bounds on rst_n and hresetn of the common constraints then reach these
# ports, less each port's output budget: rst_n to ld<p>_valid within 428 ps
# and to req<p>_ready within 393 ps, hresetn to hreadyout and hresp within
# 750 ps. Register inputs behind the clear arcs keep the one-period bound.
set ::sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core   -min 0   $core_scan_inputs
set_input_delay  {*}$core   -max 286 $core_scan_inputs
set_output_delay {*}$core   -min 0   $core_scan_outputs
set_output_delay {*}$core   -max 286 $core_scan_outputs
set_input_delay  {*}$fabric -min 0   $fabric_scan_inputs
set_input_delay  {*}$fabric -max 500 $fabric_scan_inputs
set_output_delay {*}$fabric -min 0   $fabric_scan_outputs
set_output_delay {*}$fabric -max 500 $fabric_scan_outputs

# The slices' timing model is written with scan_en free, so that the shift
# mode times scan_en into them, and it checks their chain inputs whatever
# scan_en holds. With scan_en low no slice flip-flop takes its scan input:
# each level's equivalence proof holds scan_en low and finds the layout
# equal to the RTL, which reads no scan input. These paths are false here.
# They are named through the slices' pins, so that a flat session, which
# reads the slices' netlists and ends these paths at their flip-flops,
# takes them as false too.
set_false_path -from [get_ports {scan_in[*]}] -through [get_pins u_slice*/scan_in*]
