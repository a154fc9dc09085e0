# ============================================================================
# eco.tcl : top timing repair on extracted wires
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
load_stage route $timing_corners
run_hook eco

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]
source flow/vmem/skew.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One set of extraction rules serves every corner. A layout with shorts
# cannot be extracted, so the routed database then passes on unrepaired,
# to keep its GDS and sign-off within reach.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no repair, extraction refused: $message"
  save_stage eco
  exit 0
}
write_spef $build/eco/routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/eco/routed.spef
}
report_summary routed
report_hierarchy_skew routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells, places and net pins as routed, to find what the repair touches
proc layout_state {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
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

# Timing only, as on global routes: slew and load repair buffers every
# net that crosses a slice
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again -skip_cell_moves

# Only new and resized cells may move while they are legalized
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells moved or changed size, lose
# their wires and are routed again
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
puts [format "eco: %d cells added, %d nets rerouted" \
  [expr {[dict size $eco_cells] - [dict size $routed_cells]}] [dict size $touched]]

global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/eco/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -verbose 1

filler_placement [kit_fillers $cell_vts]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage eco
write_verilog $build/eco/$level.v
