# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================

source flow/common.tcl

load_stage pdn
run_hook pins

set die        [[block] getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# Ports whose names match a pattern, in bit order
proc ports_matching {pattern} {
  set names [lsort -dictionary [lmap term [[block] getBTerms] {
    expr {[regexp "^${pattern}(\\\[\\d+\\\])?\$" [$term getName]] ? [$term getName] : [continue]}
  }]]
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# Groups share a stretch of an edge in proportion to their pin counts, in
# the given order from its low end, each group's pins in order
proc spread_groups {edge low high groups} {
  set total [tcl::mathop::+ {*}[lmap {name pins} $groups {llength $pins}]]
  set scale [expr {($high - $low - ([llength $groups] / 2 - 1) * $::pin_gap) / double($total)}]
  set position $low
  foreach {name pins} $groups {
    set end [expr {$position + [llength $pins] * $scale}]
    set_io_pin_constraint -pin_names $pins -region $edge:[format %.3f $position]-[format %.3f $end] \
      -group -order
    puts [format "pins %-6s %-10s %4d  %8.3f %8.3f" $edge $name [llength $pins] $position $end]
    set position [expr {$end + $::pin_gap}]
  }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Request ports from the south, port 0 first, then the AHB-Lite slave and
# its reset
set west_groups {}
for {set port 0} {$port < 8} {incr port} {
  set pins {}
  foreach field {valid ready store addr tag wdata} {
    lappend pins {*}[ports_matching req${port}_$field]
  }
  lappend west_groups req$port $pins
}
set ahb_pins {}
foreach field {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata hresetn} {
  lappend ahb_pins {*}[ports_matching $field]
}
lappend west_groups ahb $ahb_pins
spread_groups left $pin_corner [expr {$die_height - $pin_corner}] $west_groups

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# Load-data ports in port order from the south. Ports 4 to 7 are packed in
# the north span, where their registers stand.
set south_groups {}
set north_groups {}
for {set port 0} {$port < 8} {incr port} {
  set pins [concat [ports_matching ld${port}_valid] [ports_matching ld${port}_data]]
  if {$port < 4} {
    lappend south_groups ld$port $pins
  } else {
    lappend north_groups ld$port $pins
  }
}
set north_low [expr {$die_height - $load_north_span}]
spread_groups right $pin_corner [expr {$north_low - $pin_gap}] $south_groups
spread_groups right $north_low [expr {$die_height - $pin_corner}] $north_groups

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# The fabric clock takes the west end, above the control slave, and scan
# the rest of the west half. The core clock enters at the middle.
set scan_pins [concat [ports_matching $scan_enable] [ports_matching $scan_in_port] \
  [ports_matching $scan_out_port]]
spread_groups top $pin_corner [expr {$die_width / 2 - $pin_corner}] \
  [list hclk [ports_matching hclk] scan $scan_pins]

place_pin -pin_name $clock_port -layer [lindex $pin_layers_v end] \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# The core reset enters between the west and east strips, so that its
# wires to the request and load-data ports' synchronizers meet their
# assertion bounds
place_pin -pin_name $reset_pin -layer [lindex $pin_layers_v 0] \
  -location [list $reset_pin_x $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance 0 \
  -min_distance $pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_pin_placement $build/pins/pins.txt
save_stage pins
