# ============================================================================
# pins.tcl : load-data ports 4 to 7 moved to the north edge
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
read_db $base_build/$base_stage/$level.odb
read_timing_views [lindex $timing_corners 0]
read_constraints
run_hook pins

set_routing_layers -signal $signal_layers -clock $clock_layers

set die        [[block] getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc ports_matching {pattern} {
  set names [lsort -dictionary [lmap term [[block] getBTerms] {
    expr {[regexp "^${pattern}(\\\[\\d+\\\])?\$" [$term getName]] ? [$term getName] : [continue]}
  }]]
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

proc pin_shapes {term} {
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each moved port keeps its bit order, valid first
set groups {}
set moved  {}
foreach port $moved_ports {
  set pins [concat [ports_matching ld${port}_valid] [ports_matching ld${port}_data]]
  lappend groups ld$port $pins
  lappend moved {*}$pins
}

# Every other pin is held, and its shapes and status are kept to check
# that nothing else moved
set held {}
foreach term [[block] getBTerms] {
  if {[$term getName] in $moved} {
    continue
  }
  foreach bpin [$term getBPins] {
    dict set held [$term getName] [list [$bpin getPlacementStatus] [pin_shapes $term]]
    $bpin setPlacementStatus FIRM
  }
}

# Driver of each moved port, the port buffer, and where its pin stood
set drivers {}
foreach name $moved {
  set term [[block] findBTerm $name]
  set driver {}
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "pins: no driver on $name"
  }
  dict set drivers $name [list $driver [pin_centre $term]]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

global_route -start_incremental

# The groups share the stretch at the east end in proportion to their pin
# counts, port 4 westmost. The base's regions are cleared first. Its pin
# groups stay in the database, which cannot drop them, so a port whose
# group is there in the same order keeps that group.
clear_io_pin_constraints
set stored {}
foreach group [[block] getBTermGroups] {
  lassign $group terms ordered
  dict set stored [lmap term $terms {$term getName}] $ordered
}
set high  [expr {$die_width - $pin_corner}]
set low   [expr {$high - $moved_span}]
set total [llength $moved]
set scale [expr {($high - $low - ([llength $groups] / 2 - 1) * $pin_gap) / double($total)}]
set position $low
foreach {name pins} $groups {
  set end [expr {$position + [llength $pins] * $scale}]
  set grouping {-group -order}
  if {[dict exists $stored $pins] && [dict get $stored $pins]} {
    set grouping {}
  }
  set_io_pin_constraint -pin_names $pins -region top:[format %.3f $position]-[format %.3f $end] \
    {*}$grouping
  puts [format "pins top    %-10s %4d  %8.3f %8.3f" $name [llength $pins] $position $end]
  set position [expr {$end + $pin_gap}]
}

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance 0 \
  -min_distance $pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Check of the pins
# ----------------------------------------------------------------------------

set faults {}
dict for {name state} $held {
  lassign $state status shapes
  set term [[block] findBTerm $name]
  if {[pin_shapes $term] ne $shapes} {
    lappend faults "$name moved"
  }
  foreach bpin [$term getBPins] {
    $bpin setPlacementStatus $status
  }
}

# Moved pins on the north edge, in order from the west
set last -1
foreach {group pins} $groups {
  foreach name $pins {
    lassign [pin_centre [[block] findBTerm $name]] x y
    if {abs($y - $die_height) > 0.1 || $x < $die_width / 2} {
      lappend faults "$name at $x $y, off the east half of the north edge"
    }
    if {$x <= $last} {
      lappend faults "$name out of order"
    }
    set last $x
  }
}
if {$faults ne {}} {
  error "pins: [llength $faults] faults: [lrange $faults 0 9]"
}
puts "pins: [llength $moved] pins moved, [dict size $held] ports held in place"

# ----------------------------------------------------------------------------
# Wires to the new pins
# ----------------------------------------------------------------------------

# Each moved port's net, from its buffer to the pin, loses its wire and is
# routed again. No other net is touched.
foreach name $moved {
  set wire [[[[block] findBTerm $name] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $build/pins/congestion.rpt

detailed_route -output_drc $build/pins/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

# Distance along x and y from each port buffer to the pin that it drove
# before and drives now, and the routed length of its net
set channel [open $build/pins/distances.tsv w]
puts $channel [join {port buffer before_um after_um routed_um} \t]
foreach name $moved {
  lassign [dict get $drivers $name] driver before
  lassign [$driver getLocation] x y
  set x [um $x]
  set y [um $y]
  set after [pin_centre [[block] findBTerm $name]]
  set length 0
  set wire [[[[block] findBTerm $name] getNet] getWire]
  if {$wire ne "NULL"} {
    set length [um [$wire getLength]]
  }
  puts $channel [join [list $name [$driver getName] \
    [format %.1f [expr {abs([lindex $before 0] - $x) + abs([lindex $before 1] - $y)}]] \
    [format %.1f [expr {abs([lindex $after 0] - $x) + abs([lindex $after 1] - $y)}]] \
    [format %.1f $length]] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_pin_placement $build/pins/pins.txt
save_stage pins
