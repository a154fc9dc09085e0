# ============================================================================
# scan_shift.sdc : scan shift constraints of vmem_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

set shift [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period. Inputs from the top's
# registers arrive no sooner than in functional mode. Scan enable is timed
# as a scan input, not held, so that its tree to every scan flip-flop and
# clock gate meets the shift period, and each flip-flop's functional and
# scan inputs are both timed.
set registered_inputs [get_ports {bc_* xb_* reg_sel reg_bank reg_clear rst rt_grant}]
set scan_inputs       [get_ports {scan_en scan_in}]
set outputs           [all_outputs]

set_input_delay  {*}$shift -min 20   $registered_inputs
set_input_delay  {*}$shift -max 4000 $registered_inputs
set_input_delay  {*}$shift -min 0    $scan_inputs
set_input_delay  {*}$shift -max 4000 $scan_inputs
set_output_delay {*}$shift -min 0    $outputs
set_output_delay {*}$shift -max 4000 $outputs
