# ============================================================================
# floorplan.tcl : die, core rows and routing tracks
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
run_hook floorplan

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set margin_x    [expr {$margin_sites * $site_width}]
set margin_y    [expr {$margin_rows * $row_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Cells and macros over the core, as synthesized
set core [[block] getCoreArea]
set used 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" \
  [um [$core dx]] [um [$core dy]] [expr {100.0 * $used / $core_area}]]
save_stage floorplan
