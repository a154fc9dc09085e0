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
run_hook late_eco
foreach command {trial_open trial_keep trial_undo} {
  if {[info commands $command] eq ""} {
    error "eco: no $command, so a repair step could not be taken back"
  }
}
if {![info exists late_setup_options]} {
  error "eco: no options for the setup repair"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin $slow_gates]

# Cells that the base fixed in place, such as the reset synchronizers and
# their inverters, keep their size. Resized, one could not be legalized
# among its fixed neighbours.
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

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

# Master, place and orientation of every cell as the base routed it, to
# count and take back the repair's changes
set base_cells {}
foreach inst [[block] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient]]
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

# Every step is a trial, taken back where the design's worst or total
# setup slack got worse. The first run on this base kept each step, and its
# hold-buffer removal left the request inputs 46 ps worse than its sizing.

# The timer gives one path to an end for each path group, and the group
# of the fabric clock can come first. The worst of them is taken, because
# the first alone read the tag-error flags' ends at the fabric paths'
# +297 ps, so they were never sized.
proc worst_path {end} {
  set worst {}
  foreach path [find_timing_paths -to $end -path_delay max] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc end_slack {end} {
  get_property [worst_path $end] slack
}

# The timer's totals are in seconds
proc design_tns {} {
  expr {[sta::total_negative_slack_cmd max] * 1e12}
}

proc design_hold {} {
  expr {[sta::worst_slack_cmd min] * 1e12}
}

proc design_wns {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

proc change_holds {wns tns hold} {
  expr {[design_wns] >= $wns - 0.05 && [design_tns] >= $tns - 0.05 && [design_hold] >= $hold}
}

# Setup and hold figures before a step, to judge it by
proc step_figures {} {
  list [design_wns] [design_tns] [expr {min([design_hold], $::eco_hold_margin)}]
}

proc step_gains {before} {
  lassign $before wns tns hold
  expr {[design_wns] >= $wns - 0.05 && [design_tns] >= $tns - 0.05 && [design_hold] >= $hold}
}

# Keeps a step's trial where setup got no worse, hold kept its margin, and
# the clock network and registers are as they were
proc judge_step {title before} {
  lassign $before wns tns
  set line [format "eco: %s step, worst %.1f to %.1f ps, tns %.1f to %.1f ps" \
    $title $wns [design_wns] $tns [design_tns]]
  if {[cell_states $::clock_cells] ne $::clock_before || [registers] ne $::registers_before} {
    trial_undo
    puts "$line, taken back for a change of the clock network or registers"
    return 0
  }
  if {[step_gains $before]} {
    trial_keep
    puts "$line, kept"
    return 1
  }
  trial_undo
  puts "$line, taken back"
  return 0
}

# SLVT share of the standard cells without fill, decaps and taps
proc slvt_share {} {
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
  expr {double($slvt) / $cells}
}

# Change that gains the most at the end, of every candidate of every cell
# of its worst path, made only where it gains a picosecond or more and the
# design's worst and total slack and its hold margin keep. Returns the name
# of the changed cell, or nothing.
proc best_change {end candidates_of} {
  set path   [worst_path $end]
  set before [get_property $path slack]
  set gain   [expr {$before + 1.0}]
  set wns    [design_wns]
  set tns    [design_tns]
  set hold   [expr {min([design_hold], $::eco_hold_margin)}]
  set best   {}
  foreach inst [path_cells $path] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    foreach candidate [$candidates_of $inst] {
      replace_cell $name $candidate
      set slack [end_slack $end]
      if {$slack > $gain && [change_holds $wns $tns $hold]} {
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
# Optimizer
# ----------------------------------------------------------------------------

# The base meets setup, so the optimizer's worst ends are now the late
# ports' own. It works first, inside the fence of the port paths that
# miss, with the clock network held. Run after the cell-by-cell sizing it
# gained 12 ps at the worst end and lost 59 ps of total slack elsewhere.
set paths [fence_paths $eco_setup_margin]
set before [step_figures]
trial_open
set held [fence $paths]
repair_timing -setup -setup_margin $eco_setup_margin {*}$late_setup_options
release $held
judge_step optimizer $before
report_port_groups optimizer SS+FF

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Each cell may take a faster flavour of its size, or a gate a stronger
# drive. Ends are taken worst first, and each gets its best change, up to
# ten, until it meets the margin or no change gains.
# Cells that the base keeps from repair, or that drive or take such a net,
# such as the reset wires and trunks, are left as they are by the edits
# below, and keep their drive here
proc kept_cell {inst} {
  if {[$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

# A cell on a held net keeps its drive and may take a faster flavour only:
# a stronger gate on a reset trunk loads the trunk and moves its pins, so
# that the trunk is routed again. In run L14 a stronger gate for
# req2_ready and the rerouted south trunk of the request-port synchronizer
# cost req0_ready 2.9 ps, which this stage's timer did not show.
proc size_candidates {inst} {
  set master     [[$inst getMaster] getName]
  set candidates [faster_flavours $master]
  if {[$inst findITerm CLK] eq "NULL" && ![kept_cell $inst]} {
    lappend candidates {*}[drive_variants $master]
  }
  return $candidates
}

# Names of the cells that changed
proc size_ends {} {
  set ends [lmap path [fence_paths $::eco_setup_margin] {
    get_full_name [get_property $path endpoint]
  }]
  set resized {}
  foreach end $ends {
    for {set change 0} {$change < 10 && [end_slack $end] < $::eco_setup_margin} {incr change} {
      set name [best_change $end size_candidates]
      if {$name eq ""} {
        break
      }
      dict set resized $name 1
    }
  }
  return [dict keys $resized]
}

puts [format "eco: SLVT share %.2f%%, limit %.0f%%" [expr {100 * [slvt_share]}] \
  [expr {100 * $slvt_share_max}]]
set before [step_figures]
trial_open
puts "eco: [llength [size_ends]] cells resized"
judge_step size $before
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

# Each removal is a trial of its own and stays only where its end gains
# a picosecond and the design's setup and hold get no worse. A first run
# that kept every removal left the request inputs 46 ps worse, because the
# buffers that it took out had shielded long wires and other loads.
set before [step_figures]
trial_open
set removed {}
set refused 0
foreach end [lmap path [fence_paths $eco_setup_margin] {get_full_name [get_property $path endpoint]}] {
  if {[end_slack $end] >= $eco_setup_margin} {
    continue
  }
  set path  [worst_path $end]
  set names [lmap inst [path_cells $path] {$inst getName}]
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} {
      continue
    }
    set slack   [end_slack $end]
    set figures [step_figures]
    trial_open
    # remove_buffers with no name strips every buffer of the design
    remove_buffers [list $name]
    if {[end_slack $end] >= $slack + 1.0 && [step_gains $figures]} {
      trial_keep
      dict set removed $name 1
    } else {
      trial_undo
      incr refused
    }
    if {[end_slack $end] >= $eco_setup_margin} {
      break
    }
  }
}
puts "eco: [dict size $removed] buffers removed, $refused removals taken back"
judge_step buffer $before
report_port_groups buffer SS+FF

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Instances of the layout without fill, decaps and taps, as the project's
# count takes them
proc logic_cell {inst} {
  expr {![regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [[$inst getMaster] getName]]}
}

# Cells added, removed, resized or moved against the base, as the
# project's count takes them from the two layouts
proc eco_changes {} {
  set added   {}
  set resized {}
  set moved   {}
  set present {}
  foreach inst [[block] getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::base_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $::base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
  set removed 0
  dict for {name state} $::base_cells {
    if {![dict exists $present $name] && ![regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [lindex $state 0]]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

proc report_changes {title} {
  lassign [eco_changes] added removed resized moved
  set cells 0
  dict for {name state} $::base_cells {
    if {![regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [lindex $state 0]]} {
      incr cells
    }
  }
  set changes [expr {[llength $added] + $removed + [llength $resized] + [llength $moved]}]
  puts [format "eco: %s count, %d added, %d removed, %d resized, %d moved, %.2f%% of %d cells, budget %.1f%%" \
    $title [llength $added] $removed [llength $resized] [llength $moved] \
    [expr {100.0 * $changes / $cells}] $cells [expr {100 * $::eco_change_max}]]
  return [list $changes $cells]
}

# ----------------------------------------------------------------------------
# Give-back
# ----------------------------------------------------------------------------

# Run L6's optimizer resized 2,371 cells and added 224 buffers to take the
# request inputs from -58.2 to -25.2 ps, and its count of 5.76% failed the
# 3% of the ECO. Each change of the steps above is taken back, one at a
# time and those whose paths have the most slack first, until the count is
# under the give-back target. A change stays taken back where the design's
# worst and total setup slack get no worse, hold keeps its margin, and the
# paths through the cell and through the drivers of its inputs keep the
# give-back floor, or what they had if that was less.

# Pins whose setup slack covers every path through a cell: its own and the
# outputs that drive its inputs
proc watched_pins {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return {}
  }
  set pins [get_pins -quiet -of_objects $cell]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  lmap pin $pins {get_full_name $pin}
}

# Least setup slack of the pins that still exist, in ps; nothing where func
# mode leaves them untimed
proc local_slack {pins} {
  set slack {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value > 1e6} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Whether a change taken back keeps the design's figures and the local
# floor
proc give_back_holds {figures pins before} {
  if {![step_gains $figures]} {
    return 0
  }
  set after [local_slack $pins]
  expr {$before eq "" || $after eq "" || $after >= min($before, $::eco_giveback_floor) - 0.05}
}

proc give_back {changes cells} {
  lassign [eco_changes] added removed resized moved
  set target [expr {$::eco_giveback_target * $cells}]
  # Moved cells only slid by a few sites beside resized or new ones, and go
  # back to their places; the legalizer then moves only changed cells
  foreach name $moved {
    set inst [[block] findInst $name]
    lassign [dict get $::base_cells $name] master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr changes -1
  }
  set order {}
  foreach name $resized {
    set slack [local_slack [watched_pins $name]]
    lappend order [list [expr {$slack eq "" ? 1e9 : $slack}] $name]
  }
  set resets 0
  set refused 0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    if {$changes < $target} {
      break
    }
    set name    [lindex $entry 1]
    set inst    [[block] findInst $name]
    set current [[$inst getMaster] getName]
    set place   [list {*}[$inst getLocation] [$inst getOrient]]
    set pins    [watched_pins $name]
    set before  [local_slack $pins]
    set figures [step_figures]
    lassign [dict get $::base_cells $name] master x y orient
    replace_cell $name $master
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[give_back_holds $figures $pins $before]} {
      incr resets
      incr changes -1
    } else {
      replace_cell $name $current
      $inst setOrient [lindex $place 2]
      $inst setLocation {*}[lrange $place 0 1]
      incr refused
    }
  }
  set removals 0
  foreach name $added {
    if {$changes < $target} {
      break
    }
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
      continue
    }
    set pins    [watched_pins $name]
    set before  [local_slack $pins]
    set figures [step_figures]
    trial_open
    # remove_buffers with no name strips every buffer of the design
    remove_buffers [list $name]
    if {[give_back_holds $figures $pins $before]} {
      trial_keep
      incr removals
      incr changes -1
    } else {
      trial_undo
      incr refused
    }
  }
  puts [format "eco: %d cells back in place, %d sizes and %d buffers taken back, %d kept,\
    %.2f%% of the cells changed, target %.1f%%" [llength $moved] $resets $removals $refused \
    [expr {100.0 * $changes / $cells}] [expr {100 * $::eco_giveback_target}]]
}

lassign [report_changes repair] changes cells
set before [step_figures]
trial_open
give_back $changes $cells
judge_step give-back $before
report_changes give-back
report_port_groups give-back SS+FF

# ----------------------------------------------------------------------------
# Edits of the worst paths
# ----------------------------------------------------------------------------

# Pin swaps, gate copies and cell moves keep the logic, so the frozen check
# allows them. They work on the ends under the edit margin, worst first,
# like the sizes: each end takes its best edit until it meets the margin,
# no edit gains a picosecond, or the budget of changes is spent. Every edit
# is tried in a trial of its own, some ten seconds an end for each step, so
# the edit margin is kept below the repair's own.

# Cells that an edit may touch: no register, clock gate, clock cell, port
# buffer or cell held by dont_touch
proc editable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"
      || [dict exists $::clock_cell_names [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])
        && [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place of a timing pin in dbu: a port's pin, or the centre of its cell
proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    return [lrange [[[block] findBTerm [get_full_name $pin]] getFirstPinLocation] 1 2]
  }
  centre [[block] findInst [get_full_name [$pin instance]]]
}

# Each editable cell of a path, as its name, input and output pin, the
# places of the pin that drives the input and of the path's next pin, and
# that pin as cell and pin name (nothing for a port)
proc path_arcs {path} {
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set arcs {}
  for {set index 2} {$index < [llength $points] - 1} {incr index} {
    set pin [lindex $points $index]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set input [lindex $points [expr {$index - 1}]]
    set inst  [[block] findInst [get_full_name [$pin instance]]]
    if {![editable $inst] || [$input is_top_level_port]} {
      continue
    }
    set next [lindex $points [expr {$index + 1}]]
    set load {}
    if {![$next is_top_level_port]} {
      set load [list [[[block] findInst [get_full_name [$next instance]]] getName] \
        [get_property $next lib_pin_name]]
    }
    lappend arcs [list [$inst getName] [get_property $input lib_pin_name] \
      [get_property $pin lib_pin_name] [pin_place [lindex $points [expr {$index - 2}]]] \
      [pin_place $next] $load]
  }
  return $arcs
}

# Edit that gains the most at the end, of those that edits_of offers for
# the cells of its worst path, made where it gains a picosecond or more and
# the design's worst and total slack and its hold margin keep
proc best_edit {end edits_of} {
  set path    [worst_path $end]
  set gain    [expr {[get_property $path slack] + 1.0}]
  set figures [step_figures]
  set best    {}
  foreach arc [path_arcs $path] {
    foreach edit [$edits_of {*}$arc] {
      trial_open
      eval $edit
      set slack [end_slack $end]
      if {$slack > $gain && [step_gains $figures]} {
        set best $edit
        set gain $slack
      }
      trial_undo
    }
  }
  if {$best ne {}} {
    eval $best
  }
  return $best
}

# Changes left in the budget
proc budget_left {} {
  lassign [eco_changes] added removed resized moved
  set cells 0
  dict for {name state} $::base_cells {
    if {![regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [lindex $state 0]]} {
      incr cells
    }
  }
  expr {int(floor($::eco_change_max * $cells)) - [llength $added] - $removed - [llength $resized] \
    - [llength $moved]}
}

# Number of edits made
proc edit_ends {edits_of} {
  set ends [lmap path [fence_paths $::eco_edit_margin] {
    get_full_name [get_property $path endpoint]
  }]
  set edits 0
  foreach end $ends {
    for {set count 0} {$count < 10 && [end_slack $end] < $::eco_edit_margin} {incr count} {
      if {[budget_left] <= 0} {
        return $edits
      }
      if {[best_edit $end $edits_of] eq ""} {
        break
      }
      incr edits
    }
  }
  return $edits
}

# Every other cell is locked while an edited cell is legalized, so that
# the legalizer moves it alone. Returns the cells to unlock.
proc lock_cells {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock_cells {names} {
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc place_cell {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  detailed_placement
}

# ----------------------------------------------------------------------------
# Pin swaps
# ----------------------------------------------------------------------------

# Two inputs are alike where the cell's function stays the same with their
# values exchanged. Liberty writes functions with ! * + ^ and parentheses.
proc like_pins {master output first second} {
  set key [list $master $output $first $second]
  if {[dict exists $::like_pin_pairs $key]} {
    return [dict get $::like_pin_pairs $key]
  }
  set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
  set names    [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
  set formula  [regsub -all {([A-Za-z_]\w*)} [string map {* && + ||} $function] {$value(\1)}]
  set like     [expr {$first in $names && $second in $names}]
  for {set bits 0} {$like && $bits < (1 << [llength $names])} {incr bits} {
    foreach name $names {
      set value($name) [expr {($bits >> [lsearch $names $name]) & 1}]
    }
    set plain [expr $formula]
    lassign [list $value($first) $value($second)] value($second) value($first)
    set like [expr {$plain == [expr $formula]}]
  }
  dict set ::like_pin_pairs $key $like
  return $like
}
set like_pin_pairs {}

proc swap_pins {name first second} {
  set inst  [[block] findInst $name]
  set one   [$inst findITerm $first]
  set other [$inst findITerm $second]
  set nets  [list [$one getNet] [$other getNet]]
  $one disconnect
  $other disconnect
  $one connect [lindex $nets 1]
  $other connect [lindex $nets 0]
}

# The late input takes each like pin of its cell in turn
proc swap_edits {name input output from to load} {
  set inst   [[block] findInst $name]
  if {[kept_cell $inst]} {
    return {}
  }
  set master [[$inst getMaster] getName]
  set edits  {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne $input && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [like_pins $master $output $input $pin]} {
      lappend edits [list swap_pins $name $input $pin]
    }
  }
  return $edits
}

set before [step_figures]
trial_open
set swaps [edit_ends swap_edits]
puts "eco: $swaps pin swaps"
judge_step swap $before
report_changes swap
report_port_groups swap SS+FF

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------

# A copy has the master and inputs of its gate and takes over some of the
# gate's loads, so that the path's next pin sees a smaller load. It takes
# either the loads that lie nearer the gate than the path's next pin, or
# every load but that pin, and stands beside the gate or at the centre of
# its loads. Beside the gate it keeps the input wires short, which gained
# more on the ready registers.
proc clone_gate {name loads beside} {
  set inst  [[block] findInst $name]
  set index 0
  while {[[block] findInst ${name}_copy$index] ne "NULL"} {
    incr index
  }
  set clone [odb::dbInst_create [block] [$inst getMaster] ${name}_copy$index]
  set net   [odb::dbNet_create [block] ${name}_copy${index}_net]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm $pin] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm $pin] connect $net
    }
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign $load cell pin
    set iterm [[[block] findInst $cell] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $clone setOrient [$inst getOrient]
  if {$beside} {
    place_cell $clone {*}[$inst getLocation]
  } else {
    place_cell $clone [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  }
}

proc clone_edits {name input output from to load} {
  set inst    [[block] findInst $name]
  if {[kept_cell $inst]} {
    return {}
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || $load eq ""} {
    return {}
  }
  lassign [centre $inst] gate_x gate_y
  lassign $to next_x next_y
  set near {}
  set others {}
  foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
    set cell [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [list $cell $pin] eq $load || [[$iterm getInst] isDoNotTouch]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    lappend others [list $cell $pin]
    if {hypot($x - $gate_x, $y - $gate_y) < hypot($x - $next_x, $y - $next_y)} {
      lappend near [list $cell $pin]
    }
  }
  set edits {}
  foreach loads [lsort -unique [list $near $others]] {
    if {$loads ne {}} {
      lappend edits [list clone_gate $name $loads 1] [list clone_gate $name $loads 0]
    }
  }
  return $edits
}

set locked [lock_cells]
set before [step_figures]
trial_open
set clones [edit_ends clone_edits]
puts "eco: $clones gates copied"
judge_step copy $before
unlock_cells $locked
report_changes copy
report_port_groups copy SS+FF

# ----------------------------------------------------------------------------
# Cell moves
# ----------------------------------------------------------------------------

# A cell on a late path moves to the nearest point of the line from the pin
# that drives it to the path's next pin, at most eco_move_max um, and is
# legalized there. Note that the timer takes the routed wires of a moved
# cell as stretched by the distance moved, so only a move on wires not yet
# routed, such as those of new copies, can show a gain here.
proc move_cell {name x y} {
  place_cell [[block] findInst $name] $x $y
}

proc move_edits {name input output from to load} {
  set inst [[block] findInst $name]
  if {[kept_cell $inst]} {
    return {}
  }
  lassign [$inst getLocation] x y
  lassign [centre $inst] centre_x centre_y
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {double(($to_x - $from_x) ** 2 + ($to_y - $from_y) ** 2)}]
  if {$length == 0} {
    return {}
  }
  set share    [expr {(($centre_x - $from_x) * ($to_x - $from_x)
                      + ($centre_y - $from_y) * ($to_y - $from_y)) / $length}]
  set share    [expr {min(max($share, 0.0), 1.0)}]
  set dx       [expr {$from_x + $share * ($to_x - $from_x) - $centre_x}]
  set dy       [expr {$from_y + $share * ($to_y - $from_y) - $centre_y}]
  set distance [expr {hypot($dx, $dy)}]
  if {$distance < [dbu 0.5]} {
    return {}
  }
  set scale [expr {min(1.0, [dbu $::eco_move_max] / $distance)}]
  list [list move_cell $name [expr {$x + $scale * $dx}] [expr {$y + $scale * $dy}]]
}

set locked [lock_cells]
set before [step_figures]
trial_open
set moves [edit_ends move_edits]
puts "eco: $moves cells moved"
judge_step move $before
unlock_cells $locked
report_changes move
report_port_groups move SS+FF

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# Cells that func mode leaves untimed are not taken, because scan shift
# times them
proc output_slack {inst} {
  set slack {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value > 1e6} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc slower_flavour {master} {
  if {![regsub {_SL$} $master {_L} slower] || [[ord::get_db] findMaster $slower] eq "NULL"} {
    return {}
  }
  return $slower
}

proc recover_flavours {least_slack} {
  set cells 0
  set slvt  {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [$master getName]]} {
      continue
    }
    incr cells
    if {![string match *_SL [$master getName]] || [$inst isDoNotTouch]
        || [dict exists $::clock_cell_names [$inst getName]]
        || [slower_flavour [$master getName]] eq ""} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack ne "" && $slack >= $least_slack} {
      lappend slvt [list $slack $inst]
    }
  }
  set excess [expr {int(ceil([slvt_share] * $cells - ($::slvt_share_max - 0.001) * $cells))}]
  # Each change draws on the ECO's budget of changed cells
  lassign [report_changes flavour] changes counted
  set budget [expr {int(floor($::eco_change_max * $counted)) - $changes}]
  if {$excess > $budget} {
    puts "eco: [expr {max($budget, 0)}] of $excess flavour changes within the budget of changes"
    set excess $budget
  }
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $slvt] {
    if {$changed >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    replace_cell [$inst getName] [slower_flavour [[$inst getMaster] getName]]
    incr changed
  }
  return $changed
}

# The base's faster-flavour pass left 32.6% of its cells SLVT, over the
# 32% limit, and the steps above add more. SLVT cells with the most setup
# slack go back to LVT, same footprint and place, until the share is a
# tenth of a point under the limit. A step that loses setup is taken back
# and tried once more on cells with twice the slack.
foreach least_slack {100 200} {
  if {[slvt_share] < $slvt_share_max - 0.0005} {
    break
  }
  set before [step_figures]
  trial_open
  set changed [recover_flavours $least_slack]
  puts [format "eco: %d SLVT cells with %d ps or more go to LVT, share %.2f%%" \
    $changed $least_slack [expr {100 * [slvt_share]}]]
  judge_step "flavour $least_slack ps" $before
}
puts [format "eco: SLVT share %.2f%%, limit %.0f%%" [expr {100 * [slvt_share]}] \
  [expr {100 * $slvt_share_max}]]
report_port_groups flavour SS+FF

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold last, on every end under its margin, since a faster cell on a port
# path can also shorten paths to other ends. A hold repair that costs
# setup is taken back, and its ends then show in the final hold figures.
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
puts "eco: hold repair of [llength $paths] paths under the margin"
if {$paths ne {}} {
  set before [step_figures]
  trial_open
  set held [fence $paths]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  release $held
  lassign $before wns tns
  set line [format "eco: hold step, worst %.1f to %.1f ps, tns %.1f to %.1f ps, hold %.1f ps" \
    $wns [design_wns] $tns [design_tns] [design_hold]]
  if {[design_wns] >= $wns - 0.05 && [design_tns] >= $tns - 0.05} {
    trial_keep
    puts "$line, kept"
  } else {
    trial_undo
    puts "$line, taken back"
  }
}
puts [format "eco: SLVT share %.2f%% after hold repair" [expr {100 * [slvt_share]}]]

# ----------------------------------------------------------------------------
# Reset paths to the moved ports
# ----------------------------------------------------------------------------

# The valid outputs of the moved load-data ports are gated by the load-port
# synchronizer, whose north trunk stands beside it in the east strip. Each
# port's gate and port buffer stand beside the port's base pin on the east
# edge, so at a late pin on the north edge the port buffer drives the whole
# way there: 197 um and 64 ps of wire to ld4_valid in the late top of run
# R34, against 29 ps for 133 um to ld5_valid. The base's repair also left a
# buffer between the synchronizer's output inverter and the trunk, 28 um
# from both. The steps above keep every cell on a held net and every port
# buffer, and their timer sees a moved cell's routed wires stretched, never
# shortened, so none of them mends either.
#
# Each moved port whose worst path starts at a port and misses the edit
# margin takes two edits. A buffer on that path whose only load lies
# eco_detour um or more nearer the buffer's driver than the buffer is taken
# out, its load joined to its input's net (the repair's own buffer removal
# refuses a buffer that drives a held cell). Where the port buffer lies
# more than eco_port_wire um from its pin, it and the gate that drives it
# move to the point nearest the pin of the box around the loads of the
# gate's driver, which that driver's wire already reaches, and are
# legalized there with every other cell held. A shorter port wire stays:
# in a trial that moved the gates of ld4_valid to ld6_valid so, the
# trunk's wire to their new place cost ld5_valid and ld6_valid more than
# their port wires gained, and loaded the trunk's far end for ld7_valid.
# The gain shows only once the moved cells are routed again, so the step
# is read in the final stage's timing, not here, and it comes after the
# hold repair, so that no step above is judged on stretched wires.

# Cell of a timing pin, in the database
proc pin_cell {pin} {
  [block] findInst [get_full_name [$pin instance]]
}

proc centre_distance {one other} {
  lassign [centre $one] x0 y0
  lassign [centre $other] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

set detours {}
set port_moves {}
lassign [dict get $port_groups moved_outputs] side patterns
foreach port [get_ports $patterns] {
  set path [worst_path $port]
  if {$path eq "" || [get_property $path slack] >= $eco_edit_margin
      || ![[get_property $path startpoint] is_top_level_port]} {
    continue
  }
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  # Detours: a buffer between its driver and its one load
  for {set index 1} {$index < [llength $drivers] - 1} {incr index} {
    set inst [pin_cell [lindex $drivers $index]]
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $detours $name]
        || ![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
      continue
    }
    set net   [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [pin_cell [lindex $drivers [expr {$index - 1}]]]
    set load   [[lindex $loads 0] getInst]
    if {[centre_distance $driver $load] + [dbu $eco_detour] <= [centre_distance $inst $load]} {
      dict set detours $name [format "%.1f um from its load, its driver %.1f um" \
        [um [centre_distance $inst $load]] [um [centre_distance $driver $load]]]
    }
  }
  # The port buffer and its gate, to the nearest reach of the gate's driver
  if {[llength $drivers] < 3} {
    continue
  }
  set buffer [pin_cell [lindex $drivers end]]
  set gate   [pin_cell [lindex $drivers end-1]]
  set source [pin_cell [lindex $drivers end-2]]
  if {[$buffer getPlacementStatus] ne "PLACED" || [$gate getPlacementStatus] ne "PLACED"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign [[[block] findBTerm [get_full_name $port]] getFirstPinLocation] found pin_x pin_y
  lassign [centre $buffer] buffer_x buffer_y
  if {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) <= [dbu $eco_port_wire]} {
    continue
  }
  set x [expr {min(max($pin_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($pin_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  lassign [centre $gate] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) < [dbu $eco_move_max]} {
    continue
  }
  lappend port_moves [list [get_full_name $port] [$gate getName] [$buffer getName] $x $y]
}
dict for {name reason} $detours {
  set inst   [[block] findInst $name]
  set input  {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      # A held load, such as a trunk that the base fixed, is held again
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "eco: detour buffer $name taken out, $reason"
}
set locked [lock_cells]
foreach move $port_moves {
  lassign $move port gate buffer x y
  foreach name [list $gate $buffer] {
    set inst [[block] findInst $name]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
      [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  }
  puts [format "eco: %s, gate %s and port buffer %s to (%.1f, %.1f) um" $port $gate $buffer \
    [um $x] [um $y]]
}
if {[llength $port_moves]} {
  detailed_placement
}
unlock_cells $locked
report_changes reset
report_port_groups reset SS+FF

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
report_changes placed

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
