# ============================================================================
# route.tcl : top global and detailed routing to M7
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
load_stage cts $timing_corners
run_hook route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin $slow_gates]
source flow/vmem/skew.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/route/congestion.rpt -verbose

# The port budgets take the reference register's arrival on the wires at
# hand, so the constraints are read once more on the global routes
estimate_parasitics -global_routing
read_mode_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_summary global_route
report_hierarchy_skew global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# With estimates from the extraction rules the die reaches this point
# within 60 ps of the period, so setup repair here changes few cells. On
# placement estimates of M6 it had read 216 ps short, and repair at this
# point then buffered the die until it no longer routed.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_summary global_route_repaired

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
