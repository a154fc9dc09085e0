# ============================================================================
# skew.tcl : clock arrival spread across the slices and the top
# ============================================================================

# A slice's registers and memories are clocked after its pin by the clock
# tree paths of its view, read here from the loaded corner's Liberty at
# the pin's slew. Arrivals are taken midway between early and late, so that
# the derates do not widen the spread.

proc liberty_table {text type} {
  regexp "timing_type : $type;.*?cell_rise\\((\\w+)\\).*?values\\(\"(\[^\"\]*)\"\\)" $text -> template values
  regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc midpoint {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc report_hierarchy_skew {stage {corner SS}} {
  set handle [open [macro_liberty $::slice_master]]
  set text [read $handle]
  close $handle
  set slice_start [liberty_table $text min_clock_tree_path]
  set slice_end   [liberty_table $text max_clock_tree_path]

  set top_arrivals   {}
  set slice_arrivals {}
  foreach pin [all_registers -clock $::clock_port -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "u_slice*" $name]} {
      set slew [get_property $pin slew_max_rise]
      set at   [midpoint $pin]
      lappend slice_arrivals [list $name [expr {$at + [interpolate $slice_start $slew]}] \
        [expr {$at + [interpolate $slice_end $slew]}]]
    } else {
      lappend top_arrivals [midpoint $pin]
    }
  }
  set top_arrivals [lsort -real $top_arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set earliest [lindex $top_arrivals 0]
  set latest   [lindex $top_arrivals end]
  foreach entry $slice_arrivals {
    lassign $entry name start end
    puts [format "%s: %-14s registers %6.1f to %6.1f ps" $stage $name $start $end]
    set earliest [expr {min($earliest, $start)}]
    set latest   [expr {max($latest, $end)}]
  }
  puts [format "%s: top registers %d, %6.1f to %6.1f ps, mean %6.1f ps" $stage \
    [llength $top_arrivals] [lindex $top_arrivals 0] [lindex $top_arrivals end] $top_mean]
  puts [format "%s: skew across the hierarchy %.1f ps (limit 120)" $stage [expr {$latest - $earliest}]]

  # Registers on port paths against the mean
  foreach unit {u_request_stage u_load_data_registers} {
    set offsets {}
    foreach pin [all_registers -clock $::clock_port -clock_pins] {
      if {[string match "$unit.*" [get_full_name $pin]]} {
        lappend offsets [expr {[midpoint $pin] - $top_mean}]
      }
    }
    set offsets [lsort -real $offsets]
    puts [format "%s: %-22s %4d registers, %+6.1f to %+6.1f ps from the mean" $stage $unit \
      [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }
}
