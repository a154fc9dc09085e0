# ============================================================================
# clock_skew.tcl : clock arrival spread in the flat session
# ============================================================================

# Limits in ps
set slice_limit     60.0
set hierarchy_limit 120.0

# Register groups of each level by instance name, first match wins. Block
# copies are grouped by copy.
set skew_groups {
  vmem {
    request_stage   {u_request_stage.*}
    skew_unit       {u_skew_unit.*}
    launch_unit     {u_launch_unit.*}
    broadcast       {u_broadcast_register.*}
    west_crossbar   {u_west_crossbar.*}
    east_crossbar   {u_east_crossbar.*}
    merges          {g_merge*}
    load_data       {u_load_data_registers.*}
    register_file   {u_register_file.* u_control_slave.*}
    reset           {u_reset_pipeline.* u_*_reset_sync.*}
  }
  vmem_slice {
    registers       {*}
  }
}

open_rows skew.tsv

proc skew_key {clock group} {
  join [list skew $::level $::mode $::corner $clock $group] /
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flip-flop and macro clock pins. Clock gates are left out, as the tree
# runs through them. A sink's arrival is taken midway between its early and
# late arrival, which removes the derates, as sign-off does. The early and
# late arrivals are kept to show the spread that a path report sees.
set block_names [dict keys $copies]
set level_groups [dict get $skew_groups $level]
set unclocked {}
set ungrouped {}
array set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks] || abs($late) > 1e20 || abs($early) > 1e20} {
    lappend unclocked $name
    continue
  }

  set first [lindex [split $name /] 0]
  set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "macros" : "registers"}]
  if {$first in $block_names} {
    set group $first
  } else {
    set group ""
    set instance [get_full_name [$pin instance]]
    foreach {candidate patterns} $level_groups {
      foreach pattern $patterns {
        if {[string match $pattern $instance]} {
          set group $candidate
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      lappend ungrouped $name
      continue
    }
  }

  foreach clock $clocks {
    lappend sinks($clock,$group,$kind) [list $name [expr {($early + $late) / 2.0}] $early $late]
  }
}

# ----------------------------------------------------------------------------
# Spread per group
# ----------------------------------------------------------------------------

set skew_details [open $out/skew.txt w]

# Returns the spread and writes the group's line: count, earliest, latest,
# mean, and the span from the earliest early to the latest late arrival
proc group_line {clock group sinks} {
  set times [lsort -real -index 1 $sinks]
  lassign [lindex $times 0] early_name early
  lassign [lindex $times end] late_name late
  set sum 0.0
  set least_early 1e30
  set most_late -1e30
  foreach sink $sinks {
    lassign $sink name middle early_arrival late_arrival
    set sum [expr {$sum + $middle}]
    set least_early [expr {min($least_early, $early_arrival)}]
    set most_late [expr {max($most_late, $late_arrival)}]
  }
  set spread [expr {$late - $early}]
  puts $::skew_details [format "%-10s %-3s %-4s %-20s %6d  spread %6.1f  mean %6.1f  earliest %6.1f %s  latest %6.1f %s  early to late %6.1f" \
    $::mode $::corner $clock $group [llength $sinks] $spread [expr {$sum / [llength $sinks]}] \
    $early $early_name $late $late_name [expr {$most_late - $least_early}]]
  return $spread
}

proc skew_row {clock group sinks limit} {
  set spread [group_line $clock $group $sinks]
  set figure "[ps $spread] ps over [llength $sinks] sinks"
  if {$limit eq "-"} {
    row [skew_key $clock $group] "skew, $group" $figure "-" INFO
  } else {
    row [skew_key $clock $group] "skew, $group" $figure "<= [ps $limit] ps" \
      [expr {$spread > $limit ? "FAIL" : "PASS"}]
  }
}

proc group_sinks {clock group kind} {
  expr {[info exists ::sinks($clock,$group,$kind)] ? $::sinks($clock,$group,$kind) : {}}
}

if {[llength $unclocked]} {
  puts "clock pins without an arrival: [join [lrange $unclocked 0 9] {, }]"
  row [skew_key all unclocked] "skew" "[llength $unclocked] sinks without arrival" 0 FAIL
}
set counted [expr {[llength [all_registers -clock_pins]] - [llength $unclocked]}]
if {[llength $ungrouped]} {
  puts "registers in no group: [join [lrange $ungrouped 0 9] {, }]"
  row [skew_key all groups] "skew" "[llength $ungrouped] of $counted sinks in no group" 0 FAIL
} elseif {!$counted} {
  row [skew_key all groups] "skew" "no register clock pin" 0 FAIL
} else {
  row [skew_key all groups] "skew" "$counted sinks, every one grouped" 0 PASS
}

set clocks [lsort -unique [lmap name [array names sinks] { lindex [split $name ,] 0 }]]
foreach clock $clocks {
  set everything {}
  set own_registers {}
  set own_all {}

  # Groups of the level's own registers, shown alone. The level is judged
  # on its registers where it has no blocks.
  foreach {group patterns} $level_groups {
    set registers [group_sinks $clock $group registers]
    set all [concat $registers [group_sinks $clock $group macros]]
    if {![llength $all]} {
      continue
    }
    lappend own_registers {*}$registers
    lappend own_all {*}$all
    group_line $clock $group $all
  }
  lappend everything {*}$own_all
  if {[llength $own_registers]} {
    skew_row $clock $level $own_registers [expr {[llength $block_names] ? "-" : $slice_limit}]
  }
  if {[llength $own_all] > [llength $own_registers]} {
    skew_row $clock "$level+macros" $own_all -
  }

  # A block copy is judged on its registers and shown with its macros too
  foreach copy [lsort $block_names] {
    set registers [group_sinks $clock $copy registers]
    set all [concat $registers [group_sinks $clock $copy macros]]
    if {![llength $all]} {
      continue
    }
    lappend everything {*}$all
    if {[llength $registers]} {
      skew_row $clock $copy $registers $slice_limit
    }
    if {[llength $all] > [llength $registers]} {
      skew_row $clock "$copy+macros" $all -
    }
  }

  if {[llength $block_names]} {
    skew_row $clock hierarchy $everything $hierarchy_limit
  }
}
close $skew_details

# Worst timed pairs, uncertainty and pessimism removal included
report_clock_skew -setup -digits 1 >  $out/clock_skew.rpt
report_clock_skew -hold  -digits 1 >> $out/clock_skew.rpt

close_rows
