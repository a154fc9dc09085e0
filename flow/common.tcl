# ============================================================================
# common.tcl : views, settings and checkpoints of every stage
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  foreach lef [kit_lefs $::cell_vts] {
    read_lef $lef
  }
  foreach master $::macros {
    read_lef [macro_lef $master]
  }
}

# One corner, or several named corners in one session
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_liberty $corner $::cell_vts] {
      read_liberty {*}$option $lib
    }
    foreach master $::macros {
      read_liberty {*}$option [macro_liberty $master]
    }
  }
}

# ----------------------------------------------------------------------------
# Port budgets behind the clock tree
# ----------------------------------------------------------------------------

# Behind the tree the constraints count each port delay from the register
# nearest the mean clock arrival. Run in the router, the clock-arrival
# procedure that picks it counts the macros' clock pins as well, which
# sign-off leaves out, so the flow picks the register again as sign-off
# does.
proc register_arrivals {clock} {
  set clock  [lindex [get_clocks $clock] 0]
  set head   "([get_name $clock] ^) r "
  set rise   [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set_propagated_clock $clock
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    foreach scene $scenes {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set found [get_full_name $pin] $scene [list [expr {$early - $rise}] [expr {$late - $rise}]]
      }
    }
  }
  return $found
}

# Name, early and late arrival of the register whose midway arrival lies
# nearest the mean of a scene. Setup counts from the slow corner's, which
# is the first of a session, and hold from the fast corner's, the last.
proc port_reference {clock side} {
  if {![dict exists $::port_arrivals $clock]} {
    dict set ::port_arrivals $clock [register_arrivals $clock]
  }
  set arrivals [dict get $::port_arrivals $clock]
  if {![dict size $arrivals]} {
    error "port_reference: clock $clock reaches no register"
  }
  set scenes [dict keys [lindex $arrivals 1]]
  set scene  [lindex $scenes [expr {$side eq "-max" ? 0 : "end"}]]
  set midway {}
  dict for {pin times} $arrivals {
    dict set midway $pin [expr {[tcl::mathop::+ {*}[dict get $times $scene]] / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $midway]] / [dict size $midway]}]
  set ranked [lmap {pin time} $midway { list [expr {abs($time - $mean)}] $pin }]
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list $pin {*}[dict get $arrivals $pin $scene]]
}

# Sign-off's timer counts an output delay from the reference register's
# late arrival for setup and its early one for hold, and gives no credit
# for the clock path that the reference shares with the launching
# register. The router's timer times the reference like a capturing
# register, with the other arrival and that credit, which read the slice's
# outputs 15 to 25 ps short. Output delays are therefore set against the ideal edge,
# moved by the reference's arrival. Input delays keep a reference pin,
# which both timers count alike. In a session of two corners, setup at the
# fast corner and hold at the slow one count from the other corner's
# reference register, and on output paths from that register's arrival at
# the other corner. Those two checks are left to the final stage, which
# times one corner a session.
proc port_delay {kind arguments} {
  set original ::flow_sdc_${kind}_delay
  if {"-reference_pin" ni $arguments} {
    return [$original {*}$arguments]
  }

  # The delay and the ports are the two words that are no option
  set clock {}
  set flags {}
  set sides {}
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      set clock [lindex $arguments [incr index]]
      lappend flags $word $clock
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides $word
    } elseif {$word in {-rise -fall -clock_fall}} {
      error "port_delay: $word with -reference_pin is not handled"
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  if {[llength $words] != 2 || $clock eq ""} {
    error "port_delay: no clock, delay and ports in set_${kind}_delay $arguments"
  }
  lassign $words delay ports
  if {$sides eq {}} {
    set sides {-max -min}
  }

  foreach side $sides {
    lassign [port_reference $clock $side] pin early late
    if {$kind eq "input"} {
      $original {*}$flags $side -reference_pin [get_pins $pin] $delay $ports
    } else {
      $original {*}$flags $side [expr {$delay - ($side eq "-max" ? $late : $early)}] $ports
      if {$side eq "-max"} {
        foreach port $ports {
          dict set ::output_shifts [get_full_name $port] $late
        }
      }
    }
  }
}

# Bounds of set_max_delay from a start alone, such as the resets, kept to
# be set again once the file is read
proc path_bound {arguments} {
  lappend ::path_bounds $arguments
  ::flow_sdc_set_max_delay {*}$arguments
}

# A set_max_delay that ends at an output takes the port's output delay off
# its bound, and the delays above are moved by the reference's late
# arrival, which would lengthen the bound by as much. Each bound from a
# start alone is therefore set again to the outputs, less that arrival, so
# that it reads as in sign-off.
proc bound_outputs {} {
  set groups {}
  dict for {name late} $::output_shifts {
    dict lappend groups $late $name
  }
  foreach arguments $::path_bounds {
    if {"-ignore_clock_latency" ni $arguments || "-to" in $arguments || "-through" in $arguments} {
      continue
    }
    set from  [lindex $arguments [expr {[lsearch -exact $arguments -from] + 1}]]
    set value [lsearch -inline -regexp $arguments {^[0-9.]+$}]
    dict for {late names} $groups {
      ::set_max_delay [expr {$value - $late}] -ignore_clock_latency -from $from -to [get_ports $names]
    }
  }
}

# A constraint file, with the port delays set as above once the tree is
# built. The output budgets are numbers fixed as the file is read, so a
# stage reads it again once it has estimated the tree's wires anew.
proc read_mode_sdc {sdc} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    read_sdc $sdc
    return
  }
  set ::port_arrivals  {}
  set ::output_shifts  {}
  set ::path_bounds    {}
  foreach kind {input output} {
    rename ::set_${kind}_delay ::flow_sdc_${kind}_delay
    proc ::set_${kind}_delay {args} "port_delay $kind \$args"
  }
  rename ::set_max_delay ::flow_sdc_set_max_delay
  proc ::set_max_delay {args} {path_bound $args}
  try {
    read_sdc $sdc
  } finally {
    foreach kind {input output} {
      rename ::set_${kind}_delay {}
      rename ::flow_sdc_${kind}_delay ::set_${kind}_delay
    }
    rename ::set_max_delay {}
    rename ::flow_sdc_set_max_delay ::set_max_delay
  }
  bound_outputs
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Constraints and wire values; the constraints carry the derates
proc read_constraints {} {
  read_mode_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
  if {[info exists ::signal_rc_layer]} {
    set_wire_rc -signal -layer $::signal_rc_layer
  }
}

# Extracted wires, for one corner or each of several, of a design loaded
# without its constraints. The port budgets take the register nearest the
# mean clock arrival when the constraints are read, so these follow the
# wires, and the wires are read once more because the constraints set the
# port loads.
proc read_extracted {spef corners} {
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach corner $corners {
      set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_spef {*}$option $spef
    }
    if {$pass == 0} {
      read_constraints
    }
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_design {stage {corners SS}} {
  read_db $::build/$stage/$::level.odb
  read_timing_views $corners
}

proc load_stage {stage {corners SS}} {
  load_design $stage $corners
  read_constraints
}

proc save_stage {stage} {
  write_db  $::build/$stage/$::level.odb
  write_def $::build/$stage/$::level.def
}

# Tool settings of a stage stand apart, in the hook folder, and are read
# once the stage's design is loaded
proc run_hook {stage} {
  set hook $::env(FLOW_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Instances of a master, by name
proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Timing summary of a stage
proc report_summary {stage} {
  puts "---- $stage summary"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
