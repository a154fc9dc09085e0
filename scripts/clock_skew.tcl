# ============================================================================
# clock_skew.tcl : clock arrival spread in the flat session
# ============================================================================

# Limits in ps
set slice_limit     60.0
set hierarchy_limit 120.0

open_rows skew.tsv

proc skew_key {clock group} {
  join [list skew $::level $::corner $clock $group] /
}

proc skew_row {clock group sinks limit} {
  set times [lsort -real -index 1 $sinks]
  lassign [lindex $times 0] early_pin early
  lassign [lindex $times end] late_pin late
  set spread [expr {$late - $early}]
  puts $::skew_details [format "%-3s %-5s %-10s %7.1f ps  earliest %7.1f %s  latest %7.1f %s" \
    $::corner $clock $group $spread $early $early_pin $late $late_pin]
  set figure "[ps $spread] ps over [llength $sinks] sinks"
  if {$limit eq "-"} {
    row [skew_key $clock $group] "skew, $group" $figure "-" INFO
  } else {
    row [skew_key $clock $group] "skew, $group" $figure "<= [ps $limit] ps" \
      [expr {$spread > $limit ? "FAIL" : "PASS"}]
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flip-flop and macro clock pins. Clock gates are left out, as the tree
# runs through them. A sink's arrival is taken midway between its early and
# late arrival, so that the derates do not widen the spread.
set block_names [dict keys $copies]
set unclocked {}
array set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks] || abs($late) > 1e20} {
    lappend unclocked $name
    continue
  }

  set owner $level
  set first [lindex [split $name /] 0]
  if {$first in $block_names} {
    set owner $first
  }
  set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "macros" : "registers"}]

  foreach clock $clocks {
    lappend sinks($clock,$owner,$kind) [list $name [expr {($early + $late) / 2.0}]]
  }
}

# ----------------------------------------------------------------------------
# Spread per clock
# ----------------------------------------------------------------------------

set skew_details [open $out/skew.txt w]

if {[llength $unclocked]} {
  puts "clock pins without an arrival: [join [lrange $unclocked 0 9] {, }]"
  row [skew_key all unclocked] "skew" "[llength $unclocked] sinks without arrival" 0 FAIL
}

set clocks [lsort -unique [lmap name [array names sinks] { lindex [split $name ,] 0 }]]
foreach clock $clocks {
  set everything {}
  foreach owner [concat $level [lsort $block_names]] {
    set registers [expr {[info exists sinks($clock,$owner,registers)] ? $sinks($clock,$owner,registers) : {}}]
    set all [concat $registers [expr {[info exists sinks($clock,$owner,macros)] ? $sinks($clock,$owner,macros) : {}}]]
    if {![llength $all]} {
      continue
    }
    lappend everything {*}$all

    # A slice is judged on its registers and shown with its macros too.
    # The top's own registers are shown alone.
    set judged [expr {$owner ne $level || ![llength $block_names]}]
    if {[llength $registers]} {
      skew_row $clock $owner $registers [expr {$judged ? $slice_limit : "-"}]
    }
    if {[llength $all] > [llength $registers]} {
      skew_row $clock "$owner+macros" $all -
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
