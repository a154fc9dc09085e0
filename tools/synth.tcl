# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

set top    $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, macros last
foreach lib [kit_liberty SS $cell_vts] {
  read_liberty $lib
}
foreach master $macros {
  read_liberty [macro_liberty $master]
}
set_dont_use [concat $kit_dont_use $no_twin]

foreach lef [kit_lefs $cell_vts] {
  read_lef $lef
}
foreach master $macros {
  read_lef [macro_lef $master]
}
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(FLOW_RTL)
set_reset_inputs $reset_ports

# Registers keep their names and polarity for the register-paired checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off clock-arrival helper, and a
# revision's constraints source the base's from a folder beside them
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium

report_results
report_cell_usage       > $build/synth/cells.rpt
report_checks -path_count 20 > $build/synth/timing.rpt
report_estimate         > $build/synth/estimate.rpt
write_netlist $build/synth/$top.v
