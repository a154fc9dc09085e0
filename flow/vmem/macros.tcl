# ============================================================================
# macros.tcl : slice placement, rows and keep-outs of the top
# ============================================================================

source flow/common.tcl

load_stage floorplan
run_hook macros

set die_height [um [[[block] getDieArea] yMax]]

set slice        [[[block] getDataBase] findMaster $slice_master]
set slice_width  [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

set spine [snap_up $spine_height $row_height]
set west  [snap_up $west_strip $site_width]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# place_macro moves each copy onto the routing tracks of its pins. A copy
# flipped about y can't have both M3 and M5 pins on track with the kit's
# track offsets, and the tool keeps the M3 ones.
foreach inst [instances_of $slice_master] {
  if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    error "macros: $slice_master instance [$inst getName] is not a slice"
  }
  set column [expr {$index % 4}]
  set row    [expr {$index / 4}]
  set x [snap_up [expr {$west + $column * ($slice_width + $column_channel)}] $slice_grid]
  set y [expr {$margin_rows * $row_height + $row * ($slice_height + $spine)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $slice_orient $index]
  $inst setPlacementStatus FIRM
}

# Rows under the slices and their halos go
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# ----------------------------------------------------------------------------
# Track check
# ----------------------------------------------------------------------------

# Count each copy's signal pins whose centre misses its layer's tracks
proc off_track_pins {inst} {
  set missed 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[[block] findTrackGrid $layer] getGridPatternX 0] origin count step
    set box [$iterm getBBox]
    if {(([$box xMin] + [$box xMax]) / 2 - $origin) % $step != 0} {
      incr missed
    }
  }
  return $missed
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels and strips as the slices were actually placed
foreach inst [instances_of $slice_master] {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set column_x0($index) [um [$box xMin]]
  set column_x1($index) [um [$box xMax]]
}
set spine_y0 [um [[[[block] findInst u_slice0] getBBox] yMax]]
set spine_y1 [um [[[[block] findInst u_slice4] getBBox] yMin]]
set north_y0 [um [[[[block] findInst u_slice4] getBBox] yMax]]

# The channels stay plain and the north strip is kept for the clock and
# scan buffers and the late change's port buffers. Soft blockages keep
# global placement out while repair may still buffer there.
for {set column 0} {$column < 3} {incr column} {
  set x0 $column_x1($column)
  set x1 $column_x0([expr {$column + 1}])
  create_blockage -region [list $x0 0 $x1 $spine_y0] -soft
  create_blockage -region [list $x0 $spine_y1 $x1 $north_y0] -soft
}
create_blockage -region [list $column_x0(0) $north_y0 $column_x1(3) $die_height] -soft

# The east strip holds the load-data registers, which placement fixes
# beside their pins. Left open, it drew the east half crossbar's queues of
# ports 2, 3, 6 and 7 away from their merges, and their words then crossed
# column 3 twice.
set die_width [um [[[block] getDieArea] xMax]]
create_blockage -region [list $column_x1(3) 0 $die_width $die_height] -soft

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

foreach inst [instances_of $slice_master] {
  set box [$inst getBBox]
  puts [format "slice %-9s %-4s %8.3f %8.3f %8.3f %8.3f  off-track pins %d" [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [off_track_pins $inst]]
}
save_stage macros
