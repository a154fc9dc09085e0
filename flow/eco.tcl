# ============================================================================
# eco.tcl : timing repair on extracted wires of the routed design
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set setup_repair_options {}
set hold_repair_options  {}
load_design route $timing_corners
run_hook eco

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One set of extraction rules serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/routed.spef
read_extracted $build/eco/routed.spef $timing_corners
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}
report_summary routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells, places and net pins as routed, to find what the repair touches.
# A cell that changes flavour only keeps its wires.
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

# Sign-off read one slew 1% over its limit that this extraction had under
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options

# The repair leaves ends a few ps short where no single step pays for
# itself. Each cell on their worst paths, the launching register included,
# takes a faster flavour of the same size, and each gate a stronger drive,
# where that gains slack there and keeps hold. Paths to output ports get
# flavours only, because stronger cells on them were moved on legalization
# and slowed them.
proc end_slack {end} {
  get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack
}

set resized 0

# A second pass lets a driver ahead of one that grew gain as well
for {set pass 0} {$pass < 2} {incr pass} {
  foreach path [find_timing_paths -path_delay max -group_path_count $eco_upsize_ends \
      -slack_max $eco_setup_margin] {
    set to_port [[get_property $path endpoint] is_top_level_port]
    set end     [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[block] findInst [get_full_name [$pin instance]]]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master     [[$inst getMaster] getName]
      set candidates [faster_flavours $master]
      if {!$to_port && [$inst findITerm CLK] eq "NULL"} {
        lappend candidates {*}[lrange [drive_variants $master] 0 1]
      }
      set before [end_slack $end]
      set hold   [sta::worst_slack_cmd min]
      set tns    [sta::total_negative_slack_cmd max]
      foreach stronger $candidates {
        replace_cell [$inst getName] $stronger
        if {[end_slack $end] > $before && [sta::total_negative_slack_cmd max] >= $tns
            && [sta::worst_slack_cmd min] >= min($hold, 0)} {
          incr resized
          break
        }
        replace_cell [$inst getName] $master
      }
    }
  }
}
puts "eco: $resized cells made faster"
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# Only new and resized cells may move while they are legalized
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
# Trim on the routed wires
# ----------------------------------------------------------------------------

source flow/trim.tcl
trim_routed $platform/rcx_patterns.rules $eco_upsize_ends

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage eco
write_verilog $build/eco/$level.v
