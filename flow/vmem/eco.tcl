# ============================================================================
# eco.tcl : top timing repair on extracted wires
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set extraction_fault_options {}
set setup_repair_options     {}
set round_repair_options     {}
set hold_repair_options      {}
set route_options            {}
load_design route $timing_corners
run_hook eco

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin $slow_gates]
source flow/vmem/skew.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One set of rules serves every corner, so one SPEF does too. A layout
# with shorts is refused at first. It is then extracted with its faults
# kept, else from its DEF by OpenROAD, and without parasitics it passes on
# unrepaired, to keep its GDS and sign-off within reach.
set rules $platform/rcx_patterns.rules
set spef  $build/eco/routed.spef
file delete $spef
if {![catch {extract_parasitics -ext_model_file $rules} refusal]} {
  puts "eco: extracted"
  write_spef $spef
} elseif {$extraction_fault_options ne {}
          && ![catch {extract_parasitics -ext_model_file $rules {*}$extraction_fault_options}]} {
  puts "eco: extracted with the layout's faults kept, after a refusal: $refusal"
  write_spef $spef
} else {
  set ::env(EXTRACT_DEF)  $build/route/$level.def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -threads $::env(THREADS) -no_init -no_splash -exit \
                scripts/extract_spef.tcl > $build/eco/extract.log 2>@1}]} {
    puts "eco: no repair, extraction refused: $refusal, and OpenROAD failed, see $build/eco/extract.log"
    save_stage eco
    exit 0
  }
  puts "eco: extracted from the DEF by OpenROAD, after a refusal: $refusal"
}
read_extracted $spef $timing_corners
report_summary routed
report_hierarchy_skew routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells, places and net pins as routed, to find what the repair touches.
# A cell that only changes its threshold flavour keeps its layout and
# wires, so it counts by its footprint.
proc layout_state {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

remove_fillers
lassign [layout_state] routed_cells routed_nets

global_route -start_incremental

# Slew repair of some nets alone: every other signal net is set
# dont_touch while repair_design runs
proc repair_slew_of {names margin} {
  set held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]
        || [dict exists $names [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Scan enable tree. The functional mode holds scan_en by case analysis and
# the shift mode gets hold repair only, so no earlier repair sees its slew,
# and trees sized on placement estimates came out with two to four times
# that slew once routed. It is repaired alone, with case analysis off, and
# the constraints are then read again.
set scan_nets [list [[[block] findBTerm $scan_enable] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]
        || ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
set tree [dict create]
foreach net $scan_nets {
  dict set tree [$net getName] 1
}

# Nets whose slew comes within 5% of the cells' 320 ps limit on extracted
# wires join the tree. A weak scan flop driving its next chain link across
# a crossbar read 339 ps at sign-off, and after its repair another net 321.
# The 304 ps limit stays set for the repair that follows.
proc slow_nets {} {
  set_max_transition 304 [current_design]
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)/(\w+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> cell pin]} {
      continue
    }
    set inst [[block] findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} {
      error "eco: no instance $cell of a slew violation"
    }
    dict set nets [[[$inst findITerm $pin] getNet] getName] 1
  }
  return $nets
}
set slow_nets 0
foreach name [dict keys [slow_nets]] {
  if {![dict exists $tree $name]} {
    dict set tree $name 1
    incr slow_nets
  }
}
puts "eco: $slow_nets nets over their slew limit join the scan enable tree"

unset_case_analysis [get_ports $scan_enable]
repair_slew_of $tree 10
set_max_transition 320 [current_design]
read_constraints

# Timing only, as on global routes: slew and load repair buffers every
# net that crosses a slice. Setup repair keeps to the few-cell changes
# and fixed places that the hook allows, because its buffering added 11,371 cells here and
# left the router 37,464 nets to route again, which it could not close.
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options

# SLVT share of the cells without fill, decaps and taps
proc slvt_count {} {
  set cells 0
  set slvt  0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

# Worst setup slack at a cell's outputs, or nothing where they are untimed
proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return {}
    }
  }
  set slack {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] \
      -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value < 1e6 && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

# Repair on every stage takes SLVT cells freely, and the routed top came
# out with 33.9% of its cells SLVT against the 32% limit. The SLVT cells
# with the most setup slack go back to LVT, same footprint and place, until
# the share is a point under the limit. A round that loses setup is taken
# back and the next asks for more slack. The pass below then mends the ends
# that this leaves within the margin.
foreach least_slack {40 80 160} {
  lassign [slvt_count] cells slvt
  set excess [expr {$slvt - int(($slvt_share_max - 0.01) * $cells)}]
  if {$excess <= 0} {
    break
  }
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [$inst isDoNotTouch]
        || [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]] eq "NULL"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack ne "" && $slack >= $least_slack} {
      lappend candidates [list $slack $inst]
    }
  }
  set wns     [sta::worst_slack_cmd max]
  set changed {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
    set inst   [lindex $entry 1]
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] [regsub {_SL$} $master {_L}]
    lappend changed [list $inst $master]
  }
  if {[sta::worst_slack_cmd max] < min($wns, $eco_setup_margin)} {
    foreach entry $changed {
      replace_cell [[lindex $entry 0] getName] [lindex $entry 1]
    }
    puts "eco: [llength $changed] SLVT cells with $least_slack ps or more taken back"
    continue
  }
  lassign [slvt_count] cells slvt
  puts [format "eco: %d SLVT cells with %d ps or more go to LVT, SLVT %.1f%%" \
    [llength $changed] $least_slack [expr {100.0 * $slvt / $cells}]]
}

# Ends that stay within the margin get faster flavours of the cells on
# their worst paths, and each gate one of the next two drives, where that
# gains slack there and keeps hold. A cell that changes flavour only keeps
# its place and wires, and a stronger one is legalized and rerouted below.
# Sign-off had read one end into a slice 0.5 ps short, and with the flow
# timed as sign-off times it four ends stayed up to 14 ps short here.
proc end_slack {end} {
  get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack
}

set faster 0
foreach path [find_timing_paths -path_delay max -group_path_count $eco_flavour_ends \
    -slack_max $eco_setup_margin] {
  set end [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set before [end_slack $end]
    set hold   [sta::worst_slack_cmd min]
    set tns    [sta::total_negative_slack_cmd max]
    set candidates [faster_flavours $master]
    if {![[get_property $path endpoint] is_top_level_port] && [$inst findITerm CLK] eq "NULL"} {
      lappend candidates {*}[lrange [drive_variants $master] 0 1]
    }
    foreach flavour $candidates {
      replace_cell [$inst getName] $flavour
      if {[end_slack $end] > $before && [sta::total_negative_slack_cmd max] >= $tns
          && [sta::worst_slack_cmd min] >= min($hold, 0)} {
        incr faster
        break
      }
      replace_cell [$inst getName] $master
    }
  }
}
puts "eco: $faster cells take a faster flavour or drive"

repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# Hold in the shift mode, whose scan enable paths the functional mode holds
# constant: built from the slice's views of commit 8ce0c04, scan_en reached
# a crossbar flip-flop's scan enable 3.0 ps short of hold at SS. The
# functional constraints are read again after it.
proc repair_shift_hold {} {
  unset_case_analysis [get_ports $::scan_enable]
  read_mode_sdc [file join [file dirname $::env(FLOW_SDC)] scan_shift.sdc]
  repair_timing -hold -hold_margin $::eco_hold_margin {*}$::hold_repair_options
  read_constraints
}
repair_shift_hold

# Only new and resized cells may move while they are legalized. Nets whose
# pins changed, or whose cells moved or changed size, then lose their
# wires and are routed again, globally and in detail.
proc reroute_touched {routed_cells routed_nets round} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $routed_cells $name] 0] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  lassign [layout_state] eco_cells eco_nets
  set touched {}
  dict for {name state} $eco_cells {
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $state} {
      foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $eco_nets [$net getName]]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} $eco_nets {
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: round %d, %d cells added, %d nets rerouted" $round \
    [expr {[dict size $eco_cells] - [dict size $routed_cells]}] [dict size $touched]]

  global_route -end_incremental -congestion_report_file $::build/eco/congestion.rpt
  detailed_route -output_drc $::build/eco/drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -droute_end_iter $::route_iterations -verbose 1 {*}$::route_options
}

reroute_touched $routed_cells $routed_nets 1

# ----------------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------------

# The nets routed again can lose what the repair gained on the old wires:
# built from the slice's views of commit 8ce0c04, the top read -24.2 ps
# after the first round on the router's extraction and -10.3 ps in the
# final stage, where the repair had aimed 20 ps past the period, on the
# broadcast wires to slices 3 and 7, two slot clock-gate enables and a
# return path of slice 2. The routed result is extracted as sign-off
# extracts it, and where setup comes within the trim margin, the repair
# runs once more on it, free to buffer those few paths, with hold in both
# modes after it, and only what it touches is routed again. That round
# took the same top from -13.6 to -8.7 ps, and the trim below to +2.8 ps.
source flow/trim.tcl
if {[extract_routed round $rules] eq ""} {
  puts "eco: no second round"
} else {
  report_summary round_1
  if {[sta::worst_slack_cmd max] < $eco_trim_margin * 1e-12} {
    lassign [layout_state] routed_cells routed_nets
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_trim_margin {*}$round_repair_options
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    repair_shift_hold
    reroute_touched $routed_cells $routed_nets 2
  }
}

filler_placement [kit_fillers $cell_vts]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Trim on the routed wires
# ----------------------------------------------------------------------------

trim_routed $rules $eco_flavour_ends

# ----------------------------------------------------------------------------
# Last slew pass on the trimmed wires
# ----------------------------------------------------------------------------

# The second round reroutes nets after the slew pass above, and a net it
# lengthened can come over the limit: in run R33 a 36 um wire between two
# BUFx3 of a slice's return bus read 336 ps at SS against 320 ps. The
# trimmed extraction is the final layout's, so nets within 5% of the limit
# on it are repaired alone here, and only what that touches is routed
# again.
set last_nets [slow_nets]
puts "eco: [dict size $last_nets] nets within 5% of the slew limit after the trim"
if {[dict size $last_nets]} {
  remove_fillers
  lassign [layout_state] routed_cells routed_nets
  global_route -start_incremental
  repair_slew_of $last_nets 10
  set_max_transition 320 [current_design]
  reroute_touched $routed_cells $routed_nets 3
  filler_placement [kit_fillers $cell_vts]
  global_connect
  check_placement -verbose
} else {
  set_max_transition 320 [current_design]
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage eco
write_verilog $build/eco/$level.v
