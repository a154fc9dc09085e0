# ============================================================================
# check_flow.tcl : layout and timing gate of a level's last stage
# ============================================================================

source flow/common.tcl

set passed 0
set failed 0
set mode   [file rootname [file tail $::env(FLOW_SDC)]]

# Pending rows are matched under the gate's name, the level's unless
# FLOW_NAME gives another. The late revision keeps the level vmem and names
# its gate vmem_late, so that a row of vmem_late covers its gate alone.
set flow_name $level
if {[info exists ::env(FLOW_NAME)]} {
  set flow_name $::env(FLOW_NAME)
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# Rows of the pending list as {key reason}. Keys without a colon belong to
# the project's own checks and cover nothing here, except the gate's own
# rows, flow/NAME/CHECK/ITEM, for figures of the flow's timer that
# sign-off reads otherwise. Each of these names one item and begins its
# reason with the figure and the tolerance that it holds to, such as
# "-16.0 ps (within 3 ps)". A row that breaks these rules cannot be judged,
# so it fails the gate like any other unreadable input.
set pending {}
set pending_errors {}
set flow_rows {}
set pending_file signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_file $::env(FLOW_PENDING)
}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      lappend pending_errors "line $number has no key and reason"
      continue
    }
    if {[string match flow/* $key]} {
      set parts [split $key /]
      if {[llength $parts] < 4 || [string first * $key] >= 0} {
        lappend pending_errors "line $number names no single item"
        continue
      }
      if {![regexp {^(-?[0-9]+(?:\.[0-9]+)?) (ps|violations) \(within ([0-9]+(?:\.[0-9]+)?) \2\) \S} \
              $reason -> figure unit tolerance]} {
        lappend pending_errors "line $number has no figure and tolerance"
        continue
      }
      dict set flow_rows $key [dict create name [lindex $parts 1] figure $figure \
        unit $unit tolerance $tolerance used 0]
    }
    lappend pending [list $key $reason]
  }
  close $channel
}

# The pending row that covers CHECK and ITEM of this gate, if any
proc pending_row {check item} {
  foreach row $::pending {
    lassign $row key reason
    set parts [split $key :]
    if {[string match flow/* $key]} {
      set parts [split $key /]
      set parts [list [lindex $parts 1] [lindex $parts 2] [join [lrange $parts 3 end] /]]
    } elseif {[llength $parts] < 2} {
      continue
    }
    set name_pattern  [lindex $parts 0]
    set check_pattern [lindex $parts 1]
    set item_pattern  [join [lrange $parts 2 end] :]
    if {![string match $name_pattern $::flow_name] || ![string match $check_pattern $check]} {
      continue
    }
    if {$item_pattern eq "" || [string match $item_pattern $item] \
          || [string match $item_pattern $item/]} {
      return $row
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# One line per check. A failure that a pending row covers is shown as open
# and does not fail the gate. Under one of the gate's own rows it stays
# open only while the check's figure, {value unit}, lies within the row's
# tolerance of the row's figure.
proc verdict {ok title check item detail {figure {}}} {
  global passed failed flow_rows
  set status PASS
  if {!$ok} {
    set row [pending_row $check $item]
    if {$row eq {}} {
      set status FAIL
    } elseif {[dict exists $flow_rows [lindex $row 0]]} {
      set key [lindex $row 0]
      dict set flow_rows $key used 1
      set held [dict get $flow_rows $key]
      lassign $figure value unit
      if {$figure eq {} || $unit ne [dict get $held unit]} {
        set status FAIL
        append detail "; pending $key holds a figure in [dict get $held unit], and this check gives none"
      } elseif {abs($value - [dict get $held figure]) > [dict get $held tolerance] + 1e-9} {
        set status FAIL
        append detail "; pending $key holds [dict get $held figure] [dict get $held unit]\
          within [dict get $held tolerance] [dict get $held unit], and the figure has moved past it"
      } else {
        set status OPEN
        append detail "; pending $key: [lindex $row 1]"
      }
    } else {
      set status OPEN
      append detail "; pending [lindex $row 0]: [lindex $row 1]"
    }
  }
  if {$status eq "FAIL"} {
    incr failed
  } else {
    incr passed
  }
  puts [format "%-4s  %-22s %s" $status $title $detail]
}

# A check that cannot be made fails, whatever the pending list says
proc broken {title detail} {
  incr ::failed
  puts [format "%-4s  %-22s %s" FAIL $title $detail]
}

# A row of this gate's own under which nothing failed is out of date, and
# fails the gate until it is removed
proc finish {} {
  global passed failed flow_rows flow_name pending_file
  dict for {key row} $flow_rows {
    if {[dict get $row name] eq $flow_name && ![dict get $row used]} {
      broken pending "$pending_file: nothing fails under $key, so the row must go"
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc names {list} {
  set shown [lrange $list 0 4]
  if {[llength $list] > 5} {
    lappend shown "and [expr {[llength $list] - 5}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Last stage
# ----------------------------------------------------------------------------

set stage {}
foreach candidate {final route cts place} {
  if {[file exists $build/$candidate/$level.def]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  broken stage "no placed, routed or final DEF in $build"
  finish
}
set routed [expr {$stage in {final route}}]
puts "check_flow $flow_name: stage $stage, $build/$stage/$level.def"

if {$pending_errors ne {}} {
  broken pending "$pending_file: [join $pending_errors {, }]"
}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

proc layout_checks {} {
  global build stage level routed

  read_physical_views
  read_def $build/$stage/$level.def
  set block [block]
  set tech  [ord::get_db_tech]

  # Placement legality
  set status [catch {check_placement -verbose} message]
  verdict [expr {$status == 0}] placement placement {} \
    [expr {$status == 0 ? "check_placement is clean" : $message}]

  # Macros
  set die  [$block getDieArea]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros [list $name $box]
    if {![$inst isPlaced]} {
      lappend faults "$name not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name outside the die"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend faults "$name off the [um $grid] um grid"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name box
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] other other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
  }
  if {[llength $macros] == 0} {
    verdict 1 macros macros {} "no macros"
  } elseif {$faults eq {}} {
    verdict 1 macros macros {} \
      "[llength $macros] inside the die, on the [um $grid] um grid, none overlapping"
  } else {
    verdict 0 macros macros {} [names $faults]
  }

  # Supply pins
  set pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {$pins > 0 && $loose eq {}}] "supply pins" grid {} \
    [expr {$loose eq {} ? "$pins on supply nets of their kind" \
                         : "[llength $loose] of $pins unconnected: [names $loose]"}]

  # Supply nets
  set supplies {}
  set kinds {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
      lappend kinds [$net getSigType]
    }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $kinds} {
      verdict 0 "supply nets" grid {} "no [string tolower $kind] net"
    }
  }
  foreach name $supplies {
    set status [catch {check_power_grid -net $name} result]
    set ok [expr {$status == 0 && $result == 1}]
    verdict $ok "power grid $name" grid $name \
      [expr {$ok ? "check_power_grid finds every shape connected" : "check_power_grid: $result"}]
  }

  if {!$routed} {
    puts "note  routing and router DRC are checked from the route stage on"
    return
  }

  # Signal wiring
  set nets 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  verdict [expr {$nets > 0 && $open eq {}}] "signal wiring" routing opens \
    [expr {$open eq {} ? "$nets nets of two or more terminals have wire" \
                       : "[llength $open] of $nets without wire: [names $open]"}]
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# The last detailed route is the eco stage's where it rerouted, else the
# route stage's
proc router_check {} {
  global build
  set count {}
  foreach log [list $build/eco/eco.log $build/route/route.log] {
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        regexp {Number of violations = (\d+)} $line -> count
      }
      close $channel
    }
    if {$count ne ""} {
      break
    }
  }
  if {$count eq ""} {
    broken "router DRC" "no violation count in $log"
  } else {
    verdict [expr {$count == 0}] "router DRC" routing rules "$count violations at the end of $log" \
      [list $count violations]
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack of a report, with the number of negative paths
proc slack_check {kind corner report} {
  global mode
  set title "$kind slack $corner"
  set item  $kind/$mode/$corner
  if {![file exists $report]} {
    broken $title "no report $report"
    return
  }
  set channel [open $report]
  set worst {}
  set negative 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
      if {$value < 0} {
        incr negative
      }
    }
  }
  close $channel
  if {$worst eq ""} {
    broken $title "no slack in $report"
  } else {
    verdict [expr {$worst >= 0}] $title slack $item \
      "worst $worst ps, $negative reported paths negative ($report)" [list $worst ps]
  }
}

# How the final stage got its parasitics, from its log. Slack read on
# placement estimates stands for no result, and so does extraction
# without the SPEF that it should have left.
proc extraction_check {corner log spef} {
  set title "extraction $corner"
  if {![file exists $log]} {
    broken $title "no log $log"
    return
  }
  set channel [open $log]
  set found [regexp -line {^final: ((extracted|timed on placement estimates).*)$} [read $channel] \
    -> outcome kind]
  close $channel
  if {!$found} {
    broken $title "no extraction outcome in $log"
  } elseif {$kind ne "extracted"} {
    verdict 0 $title slack extraction/$corner $outcome
  } elseif {![file exists $spef] || [file size $spef] == 0} {
    broken $title "$outcome, but no SPEF $spef"
  } else {
    verdict 1 $title slack extraction/$corner "$outcome ($spef)"
  }
}

proc timing_checks {} {
  global build stage timing_corners
  switch $stage {
    final - route {
      foreach corner $timing_corners {
        extraction_check $corner $build/final/$corner.log $build/final/$corner.spef
        foreach kind {setup hold} {
          slack_check $kind $corner $build/final/${corner}_$kind.rpt
        }
      }
    }
    cts {
      set corners [join $timing_corners +]
      slack_check setup $corners $build/cts/setup.rpt
      slack_check hold  $corners $build/cts/hold.rpt
    }
    place {
      # Hold is repaired with the clock tree, so ideal-clock hold slack at
      # placement is not judged
      slack_check setup [lindex $timing_corners 0] $build/place/setup.rpt
    }
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# An error in any group is a failure of its own, and the later groups
# still run
foreach {group check} {layout_checks layout router_check router timing_checks timing} {
  if {$group eq "router_check" && !$routed} {
    continue
  }
  if {[catch {$group} message]} {
    broken "$check checks" "error: $message"
  }
}
finish
