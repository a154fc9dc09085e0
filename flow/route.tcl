# ============================================================================
# route.tcl : global and detailed routing to M5
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
load_stage cts $timing_corners
run_hook route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/route/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The port budgets take the reference register's arrival on the global
# routes, so the constraints are read once more on them, and the wires
# again for the port loads
estimate_parasitics -global_routing
read_mode_sdc $::env(FLOW_SDC)
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

estimate_parasitics -global_routing
report_summary global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/route/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -verbose 1

filler_placement [kit_fillers $cell_vts]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage route
write_verilog $build/route/$level.v
