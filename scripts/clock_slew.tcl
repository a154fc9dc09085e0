# ============================================================================
# clock_slew.tcl : clock-path slew against the SDC's limits
# ============================================================================

open_rows slew.tsv

proc slew_key {clock} {
  join [list slew $::level $::mode $::corner $clock] /
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The limits are read back from the timer's own copy of the constraints,
# so that a later command wins as it does in timing. A clock's limit binds
# its clock path unless it names -data_path alone.
write_sdc -digits 3 $out/constraints.sdc
set channel [open $out/constraints.sdc r]
set limits {}
foreach line [split [read $channel] \n] {
  if {![string match "set_max_transition*get_clocks*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+([-0-9.eE+]+)\s+\[get_clocks\s+(.*)\]\s*$} \
          $line -> options value clocks]} {
    error "cannot read the slew limit in: $line"
  }
  if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} {
    continue
  }
  set edges {rise fall}
  if {[string match *-rise* $options]} {
    set edges rise
  } elseif {[string match *-fall* $options]} {
    set edges fall
  }
  foreach clock [string trim $clocks "{} "] {
    lappend limits [list $clock $edges $value]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Slew at every clock pin
# ----------------------------------------------------------------------------

if {![llength $limits]} {
  row [slew_key all] "clock slew" "no clock-path limit in the SDC" "-" INFO
} else {
  # Ports are left out, as every pin on a port's net sees at least its slew
  set clock_pins [get_pins -hierarchical *]
  foreach {clock edges limit} [concat {*}$limits] {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over {}
    foreach pin $clock_pins {
      if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
        continue
      }
      if {$clock ni [lmap object [get_property $pin clocks] { get_name $object }]} {
        continue
      }
      incr count
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          lappend over [get_full_name $pin]
        }
      }
    }
    set over [lsort -unique $over]
    if {!$count} {
      row [slew_key $clock] "clock slew" "no pin of $clock found" "<= [ps $limit] ps" FAIL
      continue
    }
    puts [format "clock slew %s %s %s: worst %.1f ps at %s, %d pins over %.1f ps" \
      $corner $mode $clock $worst $worst_pin [llength $over] $limit]
    foreach name [lrange $over 0 19] {
      puts "  over the limit: $name"
    }
    set figure "worst [ps $worst] ps over $count pins, [llength $over] over"
    row [slew_key $clock] "clock slew" $figure "<= [ps $limit] ps" \
      [expr {[llength $over] ? "FAIL" : "PASS"}]
  }
}

close_rows
