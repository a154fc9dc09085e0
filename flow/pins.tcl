# ============================================================================
# pins.tcl : interface pins on the spine edge
# ============================================================================

source flow/common.tcl

load_stage pdn
run_hook pins

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group's pins run lane by lane (request port or bank) in the given lane
# order, and within a lane in the order of the group's fields.
proc group_pins {lanes fields} {
  set order {}
  foreach field $fields {
    set bits [lsort -dictionary [lmap term [[block] getBTerms] {
      expr {[regexp "^${field}(\\\[\\d+\\\])?\$" [$term getName]] ? [$term getName] : [continue]}
    }]]
    if {[llength $bits] == 0} {
      error "pins: no port matches $field"
    }
    set per_lane [expr {max(1, [llength $bits] / [llength $lanes])}]
    foreach bit $bits {
      set index [expr {[regexp {\[(\d+)\]$} $bit -> number] ? $number : 0}]
      set lane  [lsearch $lanes [expr {$index / $per_lane}]]
      lappend order [list $lane [lsearch $fields $field] $index $bit]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]] {
    lindex $entry 3
  }]
}

set names  {}
set counts {}
foreach {group lanes fields} $pin_groups {
  set pins [group_pins $lanes $fields]
  dict set names  $group $pins
  dict set counts $group [llength $pins]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each group gets a stretch of the edge in proportion to its pin count
set die     [[block] getDieArea]
set edge_x0 [expr {[um [$die xMin]] + $pin_corner}]
set edge_x1 [expr {[um [$die xMax]] - $pin_corner}]
set total   [tcl::mathop::+ {*}[dict values $counts]]
set gaps    [expr {[dict size $counts] * $pin_gap}]
set scale   [expr {($edge_x1 - $edge_x0 - $gaps) / double($total)}]

set x $edge_x0
foreach group [dict keys $names] {
  set x1 [expr {$x + [dict get $counts $group] * $scale}]
  set_io_pin_constraint -pin_names [dict get $names $group] \
    -region $pin_edge:[format %.3f $x]-[format %.3f $x1] -group -order
  puts [format "pins %-10s %4d  %8.3f %8.3f" $group [dict get $counts $group] $x $x1]
  set x [expr {$x1 + $pin_gap}]
  if {$group eq $clock_after} {
    set clock_x [expr {$x1 + $pin_gap / 2.0}]
  }
}

# The pin placer reads the short clock rows in the pin channels and then
# shifts the return group by 0.864 um. The top is routed against the pins
# as placed without them, so they are lifted while the pins are placed.
set lifted_rows {}
foreach row [[block] getRows] {
  if {[string match clock_row_* [$row getName]]} {
    lappend lifted_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

# The clock enters in the gap after its group, on the upper pin layer
place_pin -pin_name $clock_port -layer [lindex $pin_layers end] \
  -location [list $clock_x [um [$die yMin]]] -force_to_die_boundary

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers -corner_avoidance 0 \
  -min_distance $pin_spacing -min_distance_in_tracks

foreach row $lifted_rows {
  lassign $row name site x y orient sites spacing
  odb::dbRow_create [block] $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_pin_placement $build/pins/pins.txt
save_stage pins
