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

# Constraints and wire values; the constraints carry the derates. Behind
# the clock tree the port budgets follow the tree's mean arrival, which the
# constraints find once clock_tree_built is set.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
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
