# ============================================================================
# eco.tcl : timing repair of the late budgets on the routed top
# ============================================================================

source flow/common.tcl
source flow/vmem_late/port_groups.tcl

set clock_tree_built 1
set extraction_fault_options {}
set hold_repair_options      {}
set route_options            {}
load_design pins $timing_corners
run_hook eco

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# As in the base's repair stage: a layout with shorts is extracted with its
# faults kept, else from its DEF by OpenROAD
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
  set ::env(EXTRACT_DEF)  $build/pins/$level.def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -threads $::env(THREADS) -no_init -no_splash -exit \
                scripts/extract_spef.tcl > $build/eco/extract.log 2>@1}]} {
    error "eco: extraction refused: $refusal, and OpenROAD failed, see $build/eco/extract.log"
  }
  puts "eco: extracted from the DEF by OpenROAD, after a refusal: $refusal"
}
read_extracted $spef $timing_corners
report_summary routed
report_port_groups before SS+FF

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

# Clock network from the clock ports through buffers, inverters and clock
# gates to the registers and slice pins
proc clock_network {} {
  set cells {}
  set nets  {}
  set queue {}
  foreach port [list $::clock_port $::fabric_clock] {
    lappend queue [[[block] findBTerm $port] getNet]
  }
  while {$queue ne {}} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {![string match ICG* $master] && ![get_property $cell is_buffer]
          && ![get_property $cell is_inverter]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

# Master, place and orientation of each cell of a list
proc cell_states {cells} {
  lmap inst $cells {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }
}

proc registers {} {
  lsort [lmap inst [[block] getInsts] {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]
          ? [$inst getName] : [continue]}
  }]
}

lassign [clock_network] clock_cells clock_nets
set clock_before    [cell_states $clock_cells]
set registers_before [registers]
puts "eco: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets held,\
  [llength $registers_before] registers"

# ----------------------------------------------------------------------------
# Repair fence
# ----------------------------------------------------------------------------

# The base's own misses (the broadcast register's paths to the far slices)
# are left as they are. The setup repair takes the port paths that miss
# the margin, and the hold repair only the cells and nets of the paths that
# miss hold, every other signal cell and net being set dont_touch for it
# and released after it.
proc fence_paths {margin} {
  set found {}
  foreach group [dict keys $::port_groups] {
    foreach path [group_paths $group] {
      if {[get_property $path slack] >= $margin} {
        break
      }
      lappend found $path
    }
  }
  return $found
}

proc fence {paths} {
  set open_cells {}
  set open_nets  {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set net [[[block] findBTerm [get_full_name $pin]] getNet]
      } else {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {![[$inst getMaster] isBlock]} {
          dict set open_cells [$inst getName] 1
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      }
      if {$net ne "NULL"} {
        dict set open_nets [$net getName] 1
      }
    }
  }
  foreach inst $::clock_cells {
    dict unset open_cells [$inst getName]
  }
  set held {}
  foreach inst [[block] getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $open_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [dict size $open_cells] cells and [dict size $open_nets] nets open to repair"
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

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

# The optimizer weighs each step against the whole design's worst slack,
# which the base's own misses hold at about -157 ps. It changed nothing on
# the port paths, and told to close the ends within reach it made them
# worse. The port paths are therefore repaired cell by cell, each change
# timed at its end and kept only where the design's total negative slack
# does not grow and hold keeps its margin.
proc end_slack {end} {
  get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack
}

# The timer's totals are in seconds
proc design_tns {} {
  expr {[sta::total_negative_slack_cmd max] * 1e12}
}

proc design_hold {} {
  expr {[sta::worst_slack_cmd min] * 1e12}
}

proc change_holds {tns hold} {
  expr {[design_tns] >= $tns - 0.05 && [design_hold] >= $hold}
}

# Change that gains the most at the end, of every candidate of every cell
# of its worst path, made only where it gains a picosecond or more. Returns
# the name of the changed cell, or nothing.
proc best_change {end candidates_of} {
  set path   [lindex [find_timing_paths -to $end -path_delay max] 0]
  set before [get_property $path slack]
  set gain   [expr {$before + 1.0}]
  set tns    [design_tns]
  set hold   [expr {min([design_hold], $::eco_hold_margin)}]
  set best   {}
  foreach inst [path_cells $path] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    foreach candidate [$candidates_of $inst] {
      replace_cell $name $candidate
      set slack [end_slack $end]
      if {$slack > $gain && [change_holds $tns $hold]} {
        set best [list $name $candidate]
        set gain $slack
      }
    }
    replace_cell $name $master
  }
  if {$best eq {}} {
    return {}
  }
  replace_cell {*}$best
  return [lindex $best 0]
}

# Cells on a path that the repair may change
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[block] findInst [get_full_name [$pin instance]]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [dict exists $::clock_cell_names [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set clock_cell_names {}
foreach inst $clock_cells {
  dict set clock_cell_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Each cell may take a faster flavour of its size, or a gate a stronger
# drive. Ends are taken worst first, and each gets its best change until it
# meets the margin or no change gains.
proc size_candidates {inst} {
  set master     [[$inst getMaster] getName]
  set candidates [faster_flavours $master]
  if {[$inst findITerm CLK] eq "NULL"} {
    lappend candidates {*}[drive_variants $master]
  }
  return $candidates
}

set ends [lmap path [fence_paths $eco_setup_margin] {
  get_full_name [get_property $path endpoint]
}]
set resized {}
foreach end $ends {
  for {set change 0} {$change < 6 && [end_slack $end] < $eco_setup_margin} {incr change} {
    set name [best_change $end size_candidates]
    if {$name eq ""} {
      break
    }
    dict set resized $name 1
  }
}
puts "eco: [dict size $resized] cells resized"
report_port_groups size SS+FF

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Hold repair of the base padded many request paths with buffers in series.
# Such a buffer on a path that still misses is taken out where the hold
# slack through it, less its own early delay, keeps the margin. Port
# buffers stay.
proc removable {inst} {
  set name [$inst getName]
  set cell [get_lib_cells -of_objects [get_cells $name]]
  if {![get_property $cell is_buffer]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    if {[llength [$net getBTerms]] > 0
        || ([$iterm isInputSignal] && [llength [$net getITerms]] != 2)} {
      return 0
    }
  }
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay  [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
  expr {[get_property $output slack_min] - $delay >= $::eco_hold_margin}
}

set removed {}
foreach end [lmap path [fence_paths $eco_setup_margin] {get_full_name [get_property $path endpoint]}] {
  if {[end_slack $end] >= $eco_setup_margin} {
    continue
  }
  set path  [lindex [find_timing_paths -to $end -path_delay max] 0]
  set names [lmap inst [path_cells $path] {$inst getName}]
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} {
      continue
    }
    # remove_buffers with no name strips every buffer of the design
    remove_buffers [list $name]
    dict set removed $name 1
    if {[end_slack $end] >= $eco_setup_margin} {
      break
    }
  }
}
puts "eco: [dict size $removed] buffers removed"
report_port_groups buffer SS+FF

# Hold last, on every end under its margin, since a faster cell on a port
# path can also shorten paths to other ends
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
puts "eco: hold repair of [llength $paths] paths under the margin"
if {$paths ne {}} {
  set held [fence $paths]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  release $held
}

# The clock network and the register count stay as they were
if {[cell_states $clock_cells] ne $clock_before} {
  error "eco: the repair changed the clock network"
}
if {[registers] ne $registers_before} {
  error "eco: the repair changed the registers"
}

# Only new and resized cells may move while they are legalized
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $routed_cells $name] eq [list [footprint [[$inst getMaster] getName]] \
           {*}[$inst getLocation] [$inst getOrient]]} {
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
  -droute_end_iter $route_iterations -verbose 1 {*}$route_options

filler_placement [kit_fillers $cell_vts]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage eco
write_verilog $build/eco/$level.v
