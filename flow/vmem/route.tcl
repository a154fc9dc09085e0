# ============================================================================
# route.tcl : top global and detailed routing to M7
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
load_stage cts $timing_corners
run_hook route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]
source flow/vmem/skew.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/route/congestion.rpt -verbose

# On global routes the crossbars' gated subtrees read up to 160 ps later
# than on the placement estimate and the slices only 30 ps, and a repair
# at this point buffered the die until it no longer routed. The figures
# are reported, and timing is repaired on extracted wires instead.
estimate_parasitics -global_routing
report_summary global_route
report_hierarchy_skew global_route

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
