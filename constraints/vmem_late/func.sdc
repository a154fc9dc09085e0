# ============================================================================
# func.sdc : functional mode constraints of vmem, late revision
# ============================================================================

# The base's functional constraints stand, and the late change's budgets
# replace the base's on the request and load-data ports. A later
# set_input_delay or set_output_delay without -add_delay replaces the
# earlier one of the same clock and bound. With the late budgets the reset
# assertion bounds become 357 ps to ld<p>_valid and 321 ps to req<p>_ready.
source [file join [file dirname [info script]] .. vmem func.sdc]

# ----------------------------------------------------------------------------
# Request ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 393 $request_inputs
set_output_delay {*}$core -max 393 $request_outputs

# ----------------------------------------------------------------------------
# Load-data ports
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 357 $load_outputs
