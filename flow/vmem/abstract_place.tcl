# ============================================================================
# abstract_place.tcl : slice abstract and timing model at placement
# ============================================================================

source flow/common.tcl

# One corner a session, as for the routed views
set corner $::env(FLOW_CORNER)
set views  $build/abstract_place
file mkdir $views

read_db $::env(FLOW_PLACED)
read_timing_views $corner
read_constraints

# Clocks are still ideal here, so the arcs carry no tree latency. The top
# at placement is timed with ideal clocks as well.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The outline is closed on every layer that the slice uses (M1 to M5), so
# the top routes over it on M6 and M7 only and reaches the pins from the
# spine edge.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
