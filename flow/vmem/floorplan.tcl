# ============================================================================
# floorplan.tcl : top die from the slice outline, rows and tracks
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
run_hook floorplan

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Four columns of slices with channels between them, the west and east
# strips beside them. Two rows with the spine between them and the north
# strip on top. Strip heights are whole rows, so that the rows of the spine
# and the north strip start on the slices' edges.
set slice        [[[block] getDataBase] findMaster $slice_master]
set slice_width  [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

set spine  [snap_up $spine_height $row_height]
set north  [snap_up $north_strip $row_height]
set west   [snap_up $west_strip $site_width]
set east   [snap_up $east_strip $site_width]

# Slices stand on the slice grid, and place_macro may move a flipped copy
# by part of it, so one grid step is added to the width
set die_width  [snap_up [expr {$west + 4 * $slice_width + 3 * $column_channel + $slice_grid + $east}] \
                        $site_width]

# Rows cover the die but for a thin margin, which keeps the rails and
# straps at the edge inside it, and are cut around the slices later. The
# slices must lie in the core, so the south row stands on the margin.
set margin_x   [expr {$margin_sites * $site_width}]
set margin_y   [expr {$margin_rows * $row_height}]
set die_height [expr {$margin_y + 2 * $slice_height + $spine + $north}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Top cells and slices over the die, as synthesized
set cells  0.0
set blocks 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set blocks [expr {$blocks + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), spine %.2f um, north strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine $north]
puts [format "floorplan: slices %.0f um2, top cells %.0f um2, top cells over the area beside the slices %.1f%%" \
  $blocks $cells [expr {100.0 * $cells / ($die_area - $blocks)}]]
save_stage floorplan
