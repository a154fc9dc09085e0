# ============================================================================
# synth_module.tcl : gatesyn synthesis of one module
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

set module  $::env(RTL_MODULE)
set netlist $::env(RTL_NETLIST)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib [kit_liberty SS $cell_vts] {
  read_liberty $lib
}
set_dont_use [concat $kit_dont_use $no_twin]

foreach lef [kit_lefs $cell_vts] {
  read_lef $lef
}
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $module {*}$::env(RTL_SOURCES)

# Registers keep their names and polarity, as in the level's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The level's constraints name the level's ports, so the module is built at
# the period of its clock alone, with its ports at a fifth of the period
set clock [lindex $::env(RTL_CLOCKS) 0]
set constraints [open $::env(FLOW_SDC)]
if {![regexp "create_clock\\s+-name\\s+$clock\\s+-period\\s+(\\S+)" [read $constraints] -> period]} {
  error "no period of $clock in $::env(FLOW_SDC)"
}
close $constraints

synthesize -effort medium -period $period

report_results
write_netlist $netlist
