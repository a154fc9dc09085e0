# ============================================================================
# func.sdc : functional mode constraints of vmem_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------

set core_period 714

create_clock -name clk -period $core_period [get_ports clk]

# Scan enable is low in functional operation, so the clock gates follow
# their enables and every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A port delay is the top's share of a path that crosses the slice's edge.
# The slice keeps the period less the setup uncertainty (694 ps) less that
# share. The top's figures are slow-corner estimates with LVT cells: 47 ps
# from clock to output, about 65 ps for each 100 um of buffered M6 wire,
# 17 ps of setup.
#
#   ports                      top share   slice   top part of the path
#   bc_*, reg_sel/bank/clear   500 (70%)   194     broadcast register (400 um, 8 slices) or register file (500 um): 370
#   rt_grant                   600 (84%)    94     bank candidates in, round robin, pick back, two wires of up to 120 um: 560
#   xb_*                       500 (70%)   194     half-crossbar register, merge, up to 300 um: 300
#   rst                        357 (50%)   337     reset pipeline register beside the slice: 100
#   registered outputs         500 (70%)   194     up to 500 um, the register file's read-data OR, setup: 440
#   rt_valid, rt_port, rt_next 550 (77%)   144     the half crossbar's round robin starts from them: 500
#
# These inputs reach the slice's input registers through at most a bank
# decode, so the slice needs little beyond a port buffer and setup there.
# rt_grant feeds one register per bank beside its pin, and the candidates
# that the crossbar arbitrates on leave registers beside their pins, so the
# crossbar's loop from candidate to pick gets most of the period.
# Registered outputs likewise need only clock to output, a short wire and a
# port buffer in the slice (up to 175 ps with placement wires). rt_tag and
# rt_data pass one multiplexer after their registers, selected by the
# registered grant. The reset fans out to every register and clock gate of
# the slice, and a gate's enable is checked ahead of the register clocks, so
# the reset gets a larger share.
set registered_inputs  [get_ports {bc_* xb_* reg_sel reg_bank reg_clear}]
set grant_inputs       [get_ports rt_grant]
set reset_input        [get_ports rst]

# Each of these inputs leaves a register of the top, and no register of the
# kit switches its output sooner than 21 ps after its clock at FF with the
# early derate (SLVT, no load). The slice counts on 20 ps, so that hold
# repair leaves its input registers unpadded.
set_input_delay {*}$core -min 20  $registered_inputs
set_input_delay {*}$core -max 500 $registered_inputs
set_input_delay {*}$core -min 20  $grant_inputs
set_input_delay {*}$core -max 600 $grant_inputs
set_input_delay {*}$core -min 20  $reset_input
set_input_delay {*}$core -max 357 $reset_input

set candidate_outputs  [get_ports {rt_valid rt_port rt_next_valid rt_next_port}]
set registered_outputs [get_ports {deq_pulse rt_tag rt_data \
                                   ld_valid ld_data reg_rdata reg_rvalid}]

set_output_delay {*}$core -min 0   $registered_outputs
set_output_delay {*}$core -max 500 $registered_outputs
set_output_delay {*}$core -min 0   $candidate_outputs
set_output_delay {*}$core -max 550 $candidate_outputs

# Scan ports
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in}]
set_input_delay  {*}$core -max 286 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -min 0   [get_ports scan_out]
set_output_delay {*}$core -max 286 [get_ports scan_out]
