# ============================================================================
# place.tcl : top placement, scan chains through slices and strips
# ============================================================================

source flow/common.tcl

load_stage scan
run_hook place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin $slow_gates]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

if {$port_buffers} {
  buffer_ports -inputs -outputs
}

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

set die_height [um [[[block] getDieArea] yMax]]
set east_x0    [um [[[[block] findInst u_slice3] getBBox] xMax]]
set held       {}

# Centre of a port's pin
proc pin_centre {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Register whose output reaches a port through at most a few gates,
# passing over the reset synchronizers
proc port_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::async_flop* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {$depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [port_register [$input getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc hold_at {inst x y} {
  set row [expr {int(floor($y / $::row_height))}]
  $inst setLocation [dbu $x] [dbu [expr {$row * $::row_height}]]
  $inst setPlacementStatus FIRM
  lappend ::held $inst
}

foreach term [[block] getBTerms] {
  set name [$term getName]
  if {![tcl::mathop::+ {*}[lmap pattern $port_registers {string match $pattern $name}]]} {
    continue
  }
  set register [port_register [$term getNet] 3]
  if {$register eq ""} {
    error "place: no register drives $name"
  }
  lassign [pin_centre $name] x y
  hold_at $register [expr {$east_x0 + 0.5}] $y
}

# x beside a west or east pin, in its strip
proc strip_x {name} {
  lassign [pin_centre $name] x y
  return [expr {$x < $::east_x0 ? 0.5 : $::east_x0 + 0.5}]
}

# The buffer that drives a gated port and the gate before it, both at
# their strongest. Where the gate also drives the core's own loads, a copy
# of it takes them, so that the gate drives the port buffer alone.
set copies 0
foreach term [[block] getBTerms] {
  set name [$term getName]
  if {![tcl::mathop::+ {*}[lmap pattern $gated_ports {string match $pattern $name}]]} {
    continue
  }
  lassign [pin_centre $name] x y
  set net [$term getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [lindex [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$driver eq ""} {
      error "place: nothing drives $name"
    }
    hold_at $driver [strip_x $name] [expr {$y + $depth * $row_height}]
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {$depth == 0} {
      $driver swapMaster [[[block] getDataBase] findMaster $port_gate_buffer]
      set buffer_input [lindex $inputs 0]
      set net [$buffer_input getNet]
      continue
    }
    set master [[$driver getMaster] getName]
    set master [lindex [concat $master [drive_variants $master]] end]
    set master [lindex [concat $master [faster_flavours $master]] end]
    $driver swapMaster [[[block] getDataBase] findMaster $master]
    set others [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && $iterm ne $buffer_input ? $iterm : [continue]}
    }]
    if {[llength $others] || [llength [$net getBTerms]]} {
      set copy [odb::dbInst_create [block] [$driver getMaster] [$driver getName]_core]
      foreach iterm $inputs {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set core_net [odb::dbNet_create [block] [$net getName]_core]
      [lindex [lmap iterm [$copy getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] \
        connect $core_net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $core_net
      }
      incr copies
    }
  }
}
puts "place: $copies port gates copied for the core's own loads"

# Flip-flops of a synchronizer, or a flip-flop by name
proc reset_members {unit} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "$unit.*" $name] || [string match "${unit}\$*" $name]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "place: no flip-flop $unit"
  }
  return $found
}

set reset_cells {}
foreach {unit place} $reset_places {
  lassign $place side value
  switch $side {
    west    { set x 0.5;                    set y $value }
    east    { set x [expr {$east_x0 + 0.5}]; set y $value }
    pin     { set x [strip_x $value]; lassign [pin_centre $value] pin_x y }
    default { error "place: no place $place for $unit" }
  }
  foreach inst [reset_members $unit] {
    hold_at $inst $x $y
    lappend reset_cells $inst
    set y [expr {$y - $row_height}]
  }
}
puts "place: [llength $held] cells held beside their pins"

# ----------------------------------------------------------------------------
# Reset wires
# ----------------------------------------------------------------------------

# rst_n reaches the request and load-data ports' synchronizers within their
# assertion bounds only on straight, evenly buffered wires. Left to repair,
# the wire to the east was a chain of up to 30 small buffers 360 ps over its
# bound, and later rounds broke it again.
set lane_y [expr {$die_height - $north_strip / 2}]
lassign [pin_centre $reset_pin] start_x start_y
set repeater_master [[[block] getDataBase] findMaster $reset_repeater]

# The pin's buffer, beside the pin
set pin_net    [[[block] findBTerm $reset_pin] getNet]
set pin_buffer [lindex [lmap iterm [$pin_net getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]
if {$pin_buffer eq "" || [llength [$pin_net getITerms]] != 1} {
  error "place: $reset_pin drives no port buffer alone"
}
$pin_buffer swapMaster $repeater_master
hold_at $pin_buffer $start_x [expr {$start_y - $row_height}]
lappend reset_cells $pin_buffer
set source [[$pin_buffer findITerm Y] getNet]

foreach {short units} $reset_wires {
  set sync_pins {}
  set end_y {}
  foreach unit $units {
    foreach inst [reset_members $unit] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESETN" && [$iterm getNet] eq $source} {
          lappend sync_pins $iterm
        }
      }
      set box [$inst getBBox]
      lappend end_y [um [$box yMin]]
      set end_x [um [$box xMin]]
    }
  }
  if {![llength $sync_pins]} {
    error "place: no reset pins of $units on the buffer of $reset_pin"
  }
  foreach iterm $sync_pins {
    $iterm disconnect
  }
  set net $source

  # Down to the north strip, along it and down the group's strip
  set end_y [tcl::mathfunc::max {*}$end_y]
  set legs [list [list $start_x $start_y $start_x $lane_y] [list $start_x $lane_y $end_x $lane_y] \
                 [list $end_x $lane_y $end_x $end_y]]
  set total 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set segments [expr {int(ceil($total / $reset_spacing))}]
  set step     [expr {$total / $segments}]

  set travelled 0.0
  set next      $step
  set count     0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$count < $segments - 1 && $length > 0 && $next <= $travelled + $length + 1e-6} {
      set share [expr {($next - $travelled) / $length}]
      set name  ${short}_reset_repeater_$count
      set inst  [odb::dbInst_create [block] $repeater_master $name]
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create [block] ${name}_out]
      [$inst findITerm Y] connect $net
      hold_at $inst [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
      lappend reset_cells $inst
      set next [expr {$next + $step}]
      incr count
    }
    set travelled [expr {$travelled + $length}]
  }
  foreach iterm $sync_pins {
    $iterm connect $net
  }
  puts [format "place: reset wire to %s, %.1f um on %d repeaters" $units $total $count]
}
if {[llength [$source getITerms]] != [dict size $reset_wires] + 1} {
  error "place: the buffer of $reset_pin drives more than the reset wires"
}
set_dont_touch [get_cells [$pin_buffer getName]]
set_dont_touch [get_nets [$source getName]]
set_dont_touch [get_cells *_reset_repeater_*]
set_dont_touch [get_nets *_reset_repeater_*]

# ----------------------------------------------------------------------------
# Port reset trunks
# ----------------------------------------------------------------------------

# A port synchronizer's output inverters stand beside it, and its port
# gates hang on two trunks along the strip, one north and one south, each
# driven by a buffer beside the synchronizer. Repair strung the gates on
# chains of three buffers, 73 ps for 93 um.
set trunk_master [[[block] getDataBase] findMaster $reset_trunk_buffer]
set core_master  [[[block] getDataBase] findMaster $reset_core_buffer]
foreach unit $port_reset_units {
  set stage [lindex [lmap inst [reset_members $unit] {
    expr {[string match *stage2* [$inst getName]] ? $inst : [continue]}
  }] 0]
  set box    [$stage getBBox]
  set sync_x [um [$box xMin]]
  set sync_y [um [$box yMin]]

  # Output inverters, each with a single load
  set net [[$stage findITerm QN] getNet]
  set step 1
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set inst  [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match INV* [[$inst getMaster] getName]]} {
      break
    }
    hold_at $inst $sync_x [expr {$sync_y + $step * $row_height}]
    lappend reset_cells $inst
    set net [[$inst findITerm Y] getNet]
    incr step
  }

  # Gates north and south of the synchronizer, and the copies that drive
  # the core's own loads
  set sides {north {} south {} core {}}
  foreach iterm $loads {
    set gate [$iterm getInst]
    if {[$gate getPlacementStatus] ne "FIRM"} {
      dict lappend sides core $iterm
    } else {
      dict lappend sides [expr {[um [[$gate getBBox] yMin]] > $sync_y ? "north" : "south"}] $iterm
    }
  }
  set short [regsub {^u_(.*)_reset_sync$} $unit {\1}]
  dict for {side iterms} $sides {
    if {![llength $iterms]} {
      continue
    }
    set name  ${short}_reset_trunk_$side
    set master $trunk_master
    if {$side eq "core"} {
      set name   ${short}_reset_core
      set master $core_master
    }
    set inst  [odb::dbInst_create [block] $master $name]
    [$inst findITerm A] connect $net
    set trunk [odb::dbNet_create [block] ${name}_out]
    [$inst findITerm Y] connect $trunk
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $trunk
    }
    if {$side eq "core"} {
      puts "place: [llength $iterms] core gates of $unit on their own buffer"
      continue
    }
    hold_at $inst $sync_x [expr {$sync_y + ($side eq "north" ? $step + 1 : -2) * $row_height}]
    lappend reset_cells $inst
    puts "place: [llength $iterms] gates of $unit on the $side trunk"
  }
}
set_dont_touch [get_cells *_reset_trunk_*]
set_dont_touch [get_nets *_reset_trunk_*]
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc scan_port {name chain} {
  return [[block] findBTerm "$name\[$chain\]"]
}

# Net that a scan input port drives, made if the port has none
proc scan_input_net {chain} {
  set term [scan_port $::scan_in_port $chain]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${::scan_in_port}_$chain"]
    $term connect $net
  }
  return $net
}

# The RTL ties scan outputs and the slices' chain inputs low. A pin leaves
# its tie net, and the tie cell goes once nothing else reads it.
proc untie {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

proc end_chain {chain net} {
  set term [scan_port $::scan_out_port $chain]
  untie $term
  $term connect $net
}

# Output net of a pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Chain order handed to test, by position from the scan input. A slice's
# chain takes one position, with the chain's number as a fourth field; the
# slice's own file gives its flops.
set order_file [open $build/place/scan_chains.txt w]
puts $order_file "# chain position instance \[slice chain\]"

# Chains 0 to 7 run through their slice's two chains in turn
foreach inst [instances_of $slice_master] {
  regexp {(\d+)$} [$inst getName] -> chain
  set net [scan_input_net $chain]
  for {set inner 0} {$inner < $slice_chains} {incr inner} {
    set input [$inst findITerm "$scan_in_port\[$inner\]"]
    untie $input
    $input connect $net
    set net [output_net [$inst findITerm "$scan_out_port\[$inner\]"] \
      "[$inst getName]_${scan_out_port}_$inner"]
    puts $order_file [format "%-3d %-6d %s %d" $chain $inner [$inst getName] $inner]
  }
  end_chain $chain $net
  puts "scan_stitch: chain $chain through [$inst getName]"
}

# The top's flops by clock
set flops(core)   {}
set flops(fabric) {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst [um $x] [um $y]]
  if {$clock eq $core_clock} {
    lappend flops(core) $entry
  } elseif {$clock eq $fabric_clock} {
    lappend flops(fabric) $entry
  } else {
    error "scan_stitch: [$inst getName] has no clock from a clock port"
  }
}

# A chain runs south in bands over the west part of its flops and back
# north over the east part, so it starts and ends near the north edge,
# where its ports are.
set band 5.4

proc band_order {flops band southward} {
  set keyed {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $band)}]
    set x   [lindex $flop 1]
    lappend keyed [list [expr {$southward ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc stitch {chain flops} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set order [concat [band_order [lrange $flops 0 [expr {$half - 1}]] $::band 1] \
                    [band_order [lrange $flops $half end] $::band 0]]

  # A chain must not end on a synchronizer's first stage, whose output
  # would then reach the scan port unsynchronized
  if {[string match {*stage1*} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set net [scan_input_net $chain]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    puts $::order_file [format "%-3d %-6d %s" $chain $position $name]
    incr position
  }
  end_chain $chain $net
  puts "scan_stitch: chain $chain [llength $order] flops"
}

# The core flops split by x into equal chains
set core [lsort -real -index 1 $flops(core)]
set size [expr {int(ceil([llength $core] / double([llength $core_chains])))}]
set start 0
foreach chain $core_chains {
  stitch $chain [lrange $core $start [expr {$start + $size - 1}]]
  incr start $size
}
stitch $fabric_chain $flops(fabric)
close $order_file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Wide nets get buffer trees here; left to timing repair they became chains
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement

# The reset wires stay where they were legalized
foreach inst $reset_cells {
  $inst setPlacementStatus FIRM
}

# A second round on the legal placement. The first round gives up early on
# a die that misses by far, and left the reset wire to the east synchronizer
# as a chain of small buffers 360 ps over its bound.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/drv.rpt
report_cell_usage > $build/place/cells.rpt
report_summary place

# Cell mix of the top's own cells, and their share of the rows
set cells 0
set slvt  0
set area  0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "place: %d cells, %.0f um2, %.1f%% of the top's rows, SLVT %.1f%% (limit %.0f%%)" \
  $cells $area [expr {100.0 * $area / $row_area}] [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * $slvt_share_max}]]

# Static drop of the top's own cells at default activity, fed at the M9
# straps. The slices' current is not counted here.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage place
write_verilog $build/place/$level.v
